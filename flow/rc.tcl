# Wire parasitics for the estimates, by corner
# The platform's layer values, with each corner's capacitance factor
source $platform_dir/setRC.tcl
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
if {![info exists rc_corners]} { set rc_corners [dict keys $cap_scale] }
foreach corner $rc_corners {
  set scale [dict get $cap_scale $corner]
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set scaled {}
    set previous ""
    foreach word $arguments {
      if {$previous eq "-capacitance"} { set word [expr {$word * $scale}] }
      lappend scaled $word
      set previous $word
    }
    $command {*}$scaled -corner $corner
  }
}

# Repair buffers
# Strength 1 and 2 buffers from the electrical repair drove 250 to 420 fF on the worst routed paths of runs 13
# and 14, at 1.2 to 1.7 ns a stage, where the nets detour round the SRAM rows. So repairs buffer from strength
# 4 up. The delay cells would then be the smallest buffers, so they are kept for hold repair alone. The clock
# tree names its own cells.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
set_dont_use $delay_cells

proc repair_hold {args} {
  unset_dont_use $::delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::delay_cells
}
