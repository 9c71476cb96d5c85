# Global placement
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/pdn.odb
read_constraints constraints/ebtrack_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Timing-driven, since the snapshot capture and the accumulator loop need their cells close together.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

check_constraints
report_design_area
write_db $build_dir/place.odb
