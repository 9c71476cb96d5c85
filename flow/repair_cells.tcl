# Repair buffers
# Strength 1 and 2 buffers from the electrical repair drove 250 to 420 fF on the worst routed paths of runs 13
# and 14, at 1.2 to 1.7 ns a stage, where the nets detour round the SRAM rows. So repairs buffer from strength
# 4 up. The delay cells would then be the smallest buffers, so they are kept for hold repair alone. The clock
# tree names its own cells. Global placement keeps the buffers of its timing-driven pass and does without this
# file, since with it the stitched placement came to 53.5% utilization.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_dont_use $delay_cells

proc repair_hold {args} {
  unset_dont_use $::delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::delay_cells
}
