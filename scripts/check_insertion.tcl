# Core clock insertion delay and port register spread at the slow corner
source flow/settings.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/cts.odb"}]
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set spread_limit 0.3

define_corners slow
foreach lib [dict get $corner_libs slow] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc constraints/ebtrack_func.sdc
source flow/checks.tcl
set rc_corners slow
source flow/rc.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_corner_spefs $::env(CHECK_SPEF) slow
} else {
  estimate_parasitics -placement
}

proc macro_pin {pin} {
  return [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Insertion delay
# Late arrival of the rising edge at each core register, derates included.
set late {}
set middle {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[macro_pin $pin]} continue
  set arrival [get_property $pin arrival_max_rise]
  dict set late [get_full_name $pin] $arrival
  dict set middle [get_full_name $pin] [expr {($arrival + [get_property $pin arrival_min_rise]) / 2}]
}
if {[dict size $late] == 0} {
  puts "FAIL insertion  no core registers found"
  error "check_insertion: nothing to measure"
}
set times [dict values $late]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set worst [tcl::mathfunc::max {*}$times]
set over [dict filter $late script {pin time} { expr {$time > $limit} }]
puts [format "%s insertion  %d core registers, %.3f to %.3f ns, mean %.3f ns, limit %.3f ns, %d over" \
  [expr {[dict size $over] ? "FAIL" : "PASS"}] [llength $times] [tcl::mathfunc::min {*}$times] $worst $mean $limit [dict size $over]]
foreach {pin time} [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 19] {
  puts [format "     %.3f ns  %s" $time $pin]
}

# Port registers
# The port budgets count from the mean arrival, so registers on port paths should lie near it.
set middle_mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]
proc register_clock {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} { return "" }
  return [get_full_name [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]
}

set port_pins {}
set inputs [get_ports -filter "direction == input" {snap_*}]
set outputs [get_ports -filter "direction == output" {snap_* wgt_*}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins [register_clock [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_pins [register_clock [get_property $path startpoint]]
}
set offsets {}
foreach name [lsort -unique $port_pins] {
  if {![dict exists $middle $name]} continue
  lappend offsets [expr {[dict get $middle $name] - $middle_mean}]
}
if {[llength $offsets] == 0} {
  puts "FAIL port_spread  no registers on snap_* or wgt_* paths"
  error "check_insertion: no port registers"
}
set early [tcl::mathfunc::min {*}$offsets]
set late_offset [tcl::mathfunc::max {*}$offsets]
set spread [expr {max(abs($early), abs($late_offset))}]
puts [format "%s port_spread  %d registers on snap_* and wgt_* paths, %+.3f to %+.3f ns around the mean %.3f ns, within %.3f wanted" \
  [expr {$spread <= $spread_limit ? "PASS" : "OPEN"}] [llength $offsets] $early $late_offset $middle_mean $spread_limit]

if {[dict size $over] > 0} {
  error "check_insertion: [dict size $over] core registers over $limit ns"
}
puts "check_insertion: passed"
