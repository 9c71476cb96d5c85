# Electrical repair on the placed netlist
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/stitch.odb
read_constraints constraints/ebtrack_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, so we give every load its own next to it.
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# Test controls
# The functional constraints hold scan_en and scan_mode constant, and buffer_ports and repair_design leave a
# constant net alone, so scan_en reached all 6,350 scan flops from its port unbuffered in run 7. Both are freed
# here so that they get a port buffer and a buffer tree, and held again for timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
buffer_ports

# Slew, capacitance and fanout
# We buffer high fanout nets by gain, since plain fanout repair strings sg13g2_buf_1 trees that cost
# about 1 ns a level at the slow corner.
repair_design -match_cell_footprint -buffer_gain $buffer_gain
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts "Repair: $port drives [expr {[llength [$net getITerms]]}] pins after buffering"
}

# Setup repair on placement parasitics
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10000
report_worst_slack -max -digits 3
report_tns -digits 1

report_design_area
write_db $build_dir/repair.odb
