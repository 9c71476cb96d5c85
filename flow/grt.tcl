# Global routing and antenna repair
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/cts.odb
source flow/rc.tcl
source flow/repair_cells.tcl

# Layers and capacity
# Crowding Metal2 slows detailed routing most on this kit, so we reserve most of its capacity and
# progressively less of the layers above.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
# Metal5 is the one layer that crosses the SRAMs, and in run 8 its only two overflows lay where it leaves
# the centre row beside the spine, at 24% average usage. So we keep less of it in reserve. The reserves are
# settings of the configuration (routing_reserve).
# Wires that pass round the west end of the centre rows have only the 10 um die margin, where no cell needs
# the reserve. With 0.65 of Metal2 and 0.15 of Metal4 kept free, run 45 overflowed there by one track in 38
# gcells, so the base keeps 0.60 and 0.10. A region adjustment does not give the margin its tracks back: in
# a trial it cut the vertical layers there further and left Metal3 and Metal5 with more tracks than exist.
dict for {layer reserve} $routing_reserve {
  set_global_routing_layer_adjustment $layer $reserve
}

global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Repair on global routes
# Nets that cross between the bands detour round the SRAM rows, which placement cannot see. In run 10 such a
# net gave a 4.99 ns slew at global route and the worst routed path missed by 3.68 ns, so we repair
# slew, capacitance, setup and hold here, on global-route parasitics, and legalize and reroute what moved.
# The crossing bounds and the free scan enable are as in the clock-tree repair. The SDC is read on the global
# routes' parasitics, so that the port budgets count from the register that sign-off will pick.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
proc legalize {} {
  global_route -start_incremental
  set_placement_padding -global -left $::detail_padding -right $::detail_padding
  detailed_placement {*}$::legal_displacement
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental -congestion_report_file $::build_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
}
legalize
# Run 13 lost 0.44 ns of setup between this repair and its routed extraction, so we repair to a margin.
repair_timing -setup -sequence "sizeup,swap,buffer" -setup_margin 0.2 -max_passes 10000
repair_hold -hold_margin 0.05 -max_buffer_percent 5
legalize
report_worst_slack -max -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {cap slew fanout}

# Antennas
# Diodes only, since in run 7 the second round after 78 jumpers had not ended 18 minutes later.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -diode_only
check_placement -verbose
check_antennas

# Timing on global routes
# This OpenROAD's report_worst_slack takes no corner, so each corner's endpoints come from report_checks.
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -digits 3 -fields {cap slew fanout}
report_design_area
write_db $build_dir/grt.odb

foreach corner {slow fast} {
  puts "\n==== Setup and hold, $corner corner"
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
}
report_tns -digits 3
