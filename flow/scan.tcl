# Scan replacement, ahead of the power grid
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/floorplan.odb

# scan_replace crashes on this kit once the power grid exists, so it runs on the bare floorplan.
scan_replace

set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]]
puts "Scan: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops > 0} {
  error "Scan: $plain_flops flops were not replaced"
}
write_db $build_dir/scan.odb
