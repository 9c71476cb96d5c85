# ebtrack, scan shift mode

# Clocks
# Both clocks shift at 25 MHz and stay asynchronous to each other.
create_clock -name clk -period 40.0 [get_ports clk]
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
# Shift holds both high: the reset synchronizers are bypassed, the clock gates are open, the SRAM enables are off and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {snap_valid snap_sos snap_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {snap_ready wgt_valid wgt_beam[*] wgt_elem[*] wgt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 16.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 16.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# Ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Resets
# With scan_mode high the resets reach every flop directly. They are asynchronous inputs, so we bound the release to 40% of the shift period.
set_max_delay 16.0 -from [get_ports {rst_n ring_rst_n}]
# Removal against an asynchronous input is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# The clocks stay asynchronous in shift, so any path between them keeps the functional bound of one core period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound from core to ring.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
