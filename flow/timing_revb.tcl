# Routed timing of one mode on an extraction, at both corners, with the ready decision's own path
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
set mode $::env(TIMING_MODE)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_constraints constraints/ebtrack_$mode.sdc
read_corner_spefs $::env(TIMING_SPEF)

# Ready decision
# The two ready flops share one next value, so the path from snap_valid to either is the ready decision.
if {$mode eq "func"} {
  set ready_flops [get_cells {snap_ready$_DFF_PN0_ u_snap_in.ready$_DFF_PN0_}]
  foreach port {snap_valid snap_sos} {
    set path [find_timing_paths -from [get_ports $port] -to [get_pins -of_objects $ready_flops -filter "lib_pin_name == D"] \
      -path_delay max -corner slow]
    puts [format "TIMING ready_decision from %s: slack %.3f ns at the slow corner" $port [get_property $path slack]]
  }
  report_checks -from [get_ports snap_valid] -to [get_pins -of_objects $ready_flops -filter "lib_pin_name == D"] \
    -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
}

# Worst paths
set failed 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      if {$slack eq "" || [get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$slack eq ""} { error "timing: no $check path at the $corner corner" }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} { incr failed }
    puts [format "%s timing %s %s %s: %.3f ns at %s" $verdict $mode $corner $check $slack $endpoint]
  }
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$failed} {
  error "timing: $failed checks of $mode mode missed"
}
