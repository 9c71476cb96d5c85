# ebtrack, functional mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both stay low in functional operation: this selects the reset synchronizers, lets the clock gates follow their enables and the scan flops take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_mux2_2 -pin X [get_ports {snap_valid snap_sos snap_data[*]}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Snapshot interface
set_input_delay {*}$core_reference -max 4.9 [get_ports {snap_valid snap_sos snap_data[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {snap_valid snap_sos snap_data[*]}]
set_output_delay {*}$core_reference -max 4.9 [get_ports snap_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports snap_ready]

# Weight interface
set_output_delay {*}$core_reference -max 3.0 [get_ports {wgt_valid wgt_beam[*] wgt_elem[*] wgt_data[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {wgt_valid wgt_beam[*] wgt_elem[*] wgt_data[*]}]

# Register ring
set_input_delay {*}$ring_reference -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_reference -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# Scan data moves only in shift mode, which has its own budgets. In functional mode nothing outside drives or samples these ports, so we bound them like asynchronous ports to one core period.
set_max_delay 7.518 -from [get_ports {scan_in[*]}]
# No hold check on an unsampled scan input.
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out needs no bound here, since scan_mode holds it low in functional mode.

# Resets
# Both resets are asynchronous inputs that reach only the first stages of the reset synchronizers, at the clear pin
# where a reset is asserted at once and at D where it is asserted at an edge. We bound that path to one core period.
set_max_delay 7.518 -from [get_ports {rst_n ring_rst_n}]
# Hold and removal against an asynchronous input are not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# The ring slice and the register block exchange a toggle through ebt_sync and hold the payload stable until it is seen, so we only bound the skew of each bit to one core period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for the read data going back to the ring.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
