# Eigenbeam tracker, compact derivative: the base's limits in a smaller outline.
# Slow corner 1.08 V 125 C with 5% OCV for setup, hold also at the fast corner.

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # a ceiling: twice the planned 33,000 cells, since
                                    # synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip grid

# Clocks, one entry per mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518                   # 1,064 MHz ADC clock divided by eight
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.225]

# Ports, by interface
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 4.9]               # 65% of the core period
output_ns = [0.0, 4.9]
driver = "sg13g2_mux2_2"            # the channelizer's corner-turn mux
load_ff = 10.0

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
output_ns = [0.0, 3.0]              # 40% of the core period
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]              # 40% of the ring period
output_ns = [0.0, 16.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]              # 40% of the shift period
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: cycles between the first weights of two consecutive beam sweeps,
# with snapshots offered back to back. 16 snapshots of 528 cycles, 63.5 us.
[[goal]]
figure = "bench_block_cycles"
max = 8448

# Outline of the derivative: 65% starting utilization, counted as for the base
# ((786,259 + 819,621) um2 over the core), width 1.3 times the height, the base's
# die margins; about 1,793 x 1,380 um of core and 2.54 mm2 of die after rounding
[[goal]]
figure = "die_area_um2"
min = 2528000
max = 2546000

# Power on the sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 40.0
