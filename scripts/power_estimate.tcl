# Workload power estimate on a placed or routed database
# Reads the typical corner, estimates the wires from placement and takes each pin's activity from a
# sign-off activity file of an earlier run, so that a clock tree or sizing change is judged before routing.
# Pins that the earlier run did not have (new tree and repair cells) get the tool's propagated activity.
source flow/settings.tcl
set power_db $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
foreach path [list $power_db $activity] {
  if {![file exists $path]} {
    error "power_estimate: $path not found"
  }
}

foreach lib $typ_libs {
  read_liberty $lib
}
read_db $power_db
set rc_corners {}
source flow/rc.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
read_sdc constraints/ebtrack_func.sdc
set_propagated_clock [all_clocks]

namespace eval ::so {}
source $activity
set annotated 0
set total 0
foreach pin [get_pins -hierarchical *] {
  incr total
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
puts [format "Power: %d of %d pins annotated from %s" $annotated $total $activity]
if {$annotated < 0.8 * $total} {
  error "power_estimate: under 80% of the pins take the earlier run's activity"
}

report_power -digits 3
