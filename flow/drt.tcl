# Detailed routing
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/grt.odb
set_thread_count 8

# Signals stay on Metal5 and below, since TopMetal1 carries the block's supply and TopMetal2 the chip grid.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
proc route {} {
  detailed_route \
    -output_drc $::build_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route

# Antennas left after routing
# Diodes placed at global route don't see the final wires, so we repair what the routed check still finds
# and route again, up to three rounds.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  route
}
check_antennas
write_db $build_dir/route.odb
