# Fill, supply connections and the final database
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/eco2.odb

# Plain fill only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Nets across an SRAM row, reported
source flow/checks.tcl
set crossings [unbuffered_crossings]
puts "Final: [llength $crossings] signal nets cross an SRAM row without a buffer of strength 4 or more"
foreach net [lrange $crossings 0 19] {
  puts "  [$net getName]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
