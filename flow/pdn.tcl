# Power grid
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/scan.odb
set row_height [expr {double([[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The TopMetal1 stripes are the block's supply pins. TopMetal2 stays empty for the chip grid.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Each Metal5 stripe lies over a rail of its own net, so it never blocks the other net's rail vias.
add_pdn_stripe -grid core -layer Metal5 -width $core_stripe_width -pitch $core_stripe_pitch \
  -spacing [expr {$core_stripe_pitch / 2 - $core_stripe_width}] -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset [expr {$top_stripe_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 straps, so horizontal Metal5 stripes cross every strap.
define_pdn_grid -name sram -macro -cells [list $bank_master $basis_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/pdn.odb
