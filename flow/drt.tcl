# Detailed routing
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/grt.odb
set_thread_count 8

# Signals stay on Metal1 to Metal5, since TopMetal1 carries the block's supply and TopMetal2 the chip grid.
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas
write_db $build_dir/route.odb
