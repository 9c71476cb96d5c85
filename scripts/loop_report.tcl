# Accumulator loop timing of a final database at one corner: setup at slow, hold at fast
source flow/settings.tcl
source flow/checks.tcl
set corner $::env(LOOP_CORNER)
set database $::env(LOOP_DB)
set spef $::env(LOOP_SPEF)
set report $::env(LOOP_REPORT)
if {$corner ni {slow fast}} {
  error "Loop: corner $corner, expected slow or fast"
}

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set_thread_count $threads
read_db $database
read_corner_spefs $spef $corner
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
# clk and ring_clk are asynchronous, and every path between them has its own bound.
suppress_message STA 1010

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

# Loop registers
# The one-hot select and the operand are registered in front of the loop. Every entry flop takes the
# saturated sum, and its clock gate decides whether it keeps it, so the gate enables are part of the loop too.
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set select [registers {add_select\[*}]
set operand [registers {add_operand\[*}]
set entries [registers {u_acc.entry_value\[*}]
set entry_inputs [get_pins -of_objects $entries -filter "name == D"]
set gate_enables [get_pins {u_acc.g_entry[*].u_gate.u_cell/GATE}]
foreach {name objects wanted} [list select $select 32 operand $operand 48 entries $entries 1536 \
    "entry inputs" $entry_inputs 1536 "gate enables" $gate_enables 32] {
  if {[llength $objects] != $wanted} {
    error "Loop: found [llength $objects] $name, expected $wanted"
  }
}

set path_delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set file [open $report w]
close $file
note "Accumulator loop, $check at the $corner corner"
note "Database $database, parasitics $spef with the $corner capacitance factor [dict get $cap_scale $corner]"
note "Constraints constraints/ebtrack_func.sdc, one corner loaded"
note ""

# Worst path of each part
note [format "%-28s %-32s %-40s %9s" part startpoint endpoint "slack (ns)"]
foreach {part from to} [list \
    "select to entries" $select $entry_inputs \
    "entries to entries" $entries $entry_inputs \
    "operand to entries" $operand $entry_inputs \
    "select to gate enables" $select $gate_enables] {
  set paths [find_timing_paths -from $from -to $to -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "Loop: no $check path for $part"
  }
  set path [lindex $paths 0]
  note [format "%-28s %-32s %-40s %9.3f" $part \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
note ""

# Full paths
note "==== Worst $check path from the select into the entries"
report_checks -from $select -to $entry_inputs -path_delay $path_delay -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
note "==== Worst $check path around the loop, from an entry back into the entries"
report_checks -from $entries -to $entry_inputs -path_delay $path_delay -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
note "==== Ten worst entry inputs"
report_checks -to $entry_inputs -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 >> $report
puts "Loop: wrote $report"
