# Hand-off views from the final database, one corner a session
# With several corners loaded, a timing model takes the slow corner's clock-to-output into the fast view, so
# each corner is written by a session of its own.
source flow/settings.tcl
source flow/checks.tcl
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set_thread_count $threads
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/ebtrack_func.sdc

# Physical views, netlist and parasitics
# The slow session writes them, and the fast one reads the same extraction.
set physical_only [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $physical_only $views/$design.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.spef
  file copy -force constraints/ebtrack_func.sdc $views/${design}_func.sdc
  file copy -force constraints/ebtrack_shift.sdc $views/${design}_shift.sdc
  file copy -force $build_dir/final.gds $views/$design.gds
}
# The hand-off SPEF is nominal, and the model takes this corner's capacitance factor as sign-off does.
read_corner_spefs $views/$design.spef $corner

# Timing model
# The model counts the input driver into every arc, so the inputs are given an ideal edge instead.
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
