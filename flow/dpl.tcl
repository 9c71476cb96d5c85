# Detailed placement and placed timing
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/repair.odb
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
source flow/repair_cells.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Legalization
# The base keeps detail_padding free sites on each side of every cell, for pin access on Metal2. The compact
# derivative keeps none, as the kit's stock flow does, since its repairs fill the room that the global
# placer's own padding left and the padded cells would not fit at the ends of the bands.
set_placement_padding -global -left $::detail_padding -right $::detail_padding
detailed_placement {*}$::legal_displacement
set_placement_padding -global -left 0 -right 0

# Second setup repair on legal positions
# Legalization stretches some nets of the multipliers, so we repair once more and legalize the few new cells.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10000
buffer_row_crossings Placement

# Electrical repair after setup repair
# Setup repair takes out buffers that the first electrical repair put in, which left SRAM outputs over
# their 0.06 pF limit and SRAM inputs over their 0.6 ns slew limit in run 8. We repair again with margin.
# The test controls are freed as in the first repair, since a constant net gets no repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_placement_padding -global -left $::detail_padding -right $::detail_padding
detailed_placement {*}$::legal_displacement
set_placement_padding -global -left 0 -right 0

optimize_mirroring
check_placement -verbose

# Checks and reports
estimate_parasitics -placement
check_constraints
report_design_area
write_db $build_dir/dpl.odb
source flow/report.tcl
