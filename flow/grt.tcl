# Global routing and antenna repair
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

# Layers and capacity
# Crowding Metal2 slows detailed routing most on this kit, so we reserve most of its capacity and
# progressively less of the layers above.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 is the one layer that crosses the SRAMs, and in run 8 its only two overflows lay where it leaves
# the centre row beside the spine, at 24% average usage. So we keep less of it in reserve.
set_global_routing_layer_adjustment Metal5 0.10

global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Antennas
# Diodes only, since in run 7 the second round after 78 jumpers had not ended 18 minutes later.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -diode_only
check_placement -verbose
check_antennas

# Timing on global routes
# This OpenROAD's report_worst_slack takes no corner, so each corner's endpoints come from report_checks.
estimate_parasitics -global_routing
report_design_area
write_db $build_dir/grt.odb

foreach corner {slow fast} {
  puts "\n==== Setup and hold, $corner corner"
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
}
report_tns -digits 3
