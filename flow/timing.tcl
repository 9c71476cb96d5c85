# Routed timing of one mode at one corner, read as sign-off reads it
# Sign-off times each corner in a session of its own, so the port budgets count from the register nearest
# that corner's mean arrival. This is the flow's last timing report, in each configuration.
source flow/settings.tcl
source flow/checks.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift} || $corner ni [dict keys $corner_libs]} {
  error "timing: mode $mode or corner $corner unknown"
}

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set_thread_count $threads
read_db $::env(TIMING_DB)
read_timing constraints/ebtrack_$mode.sdc $::env(TIMING_SPEF) $corner
foreach clock {clk ring_clk} {
  foreach name [array names ::clock_arrival::chosen $clock,*] {
    puts "TIMING $mode $corner reference $clock [lindex [split $name ,] 1]"
  }
}

# Ready decision
# The two ready flops share one next value, so the path from snap_valid to either is the ready decision.
if {$mode eq "func"} {
  set ready_inputs [get_pins -of_objects [get_cells {snap_ready$_DFF_PN0_ u_snap_in.ready$_DFF_PN0_}] -filter "lib_pin_name == D"]
  foreach port {snap_valid snap_sos} {
    set path [find_timing_paths -from [get_ports $port] -to $ready_inputs -path_delay max]
    if {$path eq ""} { error "timing: no path from $port to the ready flops" }
    puts [format "TIMING %s %s ready_decision %s %.4f ns at %s" $mode $corner $port [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach pin $ready_inputs {
    set path [find_timing_paths -to $pin -path_delay max]
    puts [format "TIMING %s %s ready_endpoint %s %.4f ns from %s" $mode $corner [get_full_name $pin] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  report_checks -from [get_ports snap_valid] -to $ready_inputs -path_delay max -digits 3 -fields {slew cap fanout}
}

# Worst paths
set failed 0
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { error "timing: no $check path in mode $mode at the $corner corner" }
  set slack [get_property $worst slack]
  if {$slack < 0} { incr failed }
  puts [format "%s timing %s %s %s %.4f ns at %s from %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $mode $corner $check \
    $slack [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
  report_checks -path_delay $delay -digits 3 -format end -group_path_count 5
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$failed} {
  error "timing: $failed checks of mode $mode missed at the $corner corner"
}
