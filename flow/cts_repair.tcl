# Setup and hold repair on the clock tree, at both corners
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/tree.odb

# Port budgets on the built tree
# The port delays count from the mean register arrival, so the constraints are read once the tree exists,
# in a session of their own, since a port delay's reference pin can't be replaced.
source flow/rc.tcl
source flow/repair_cells.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc

# Crossing bounds for repair
# With propagated clocks, incremental timing in repair crashes on the -ignore_clock_latency bounds between
# the two clocks. The flow keeps the same 7.518 ns bound with clock latency counted, and sign-off judges
# the constraint as written.
unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]

# Test controls
# The flow times scan_en as a signal, so that the shift paths along the chains get hold repair.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Timing repair
# The tree adds no signal nets, so the electrical repair of the placed netlist stands. With propagated
# clocks repair_design ran for over ten minutes here without a result.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 10000
report_worst_slack -max -digits 3

# Rebuffer strings
# Setup repair can string rebuffer cells one behind the other on a side path and then fail on it, as it did
# with 27 from u_product.factor_row to shared_product in run 7. We take out every string of four or more
# and repair once more. No move removes buffers here, so the electrical repair of placement stands.
proc rebuffer_strings {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set current $inst
    while 1 {
      set next ""
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}[lmap item $chain { $item getName }]
    }
  }
  return $names
}

set strings [rebuffer_strings 4]
puts "Repair: [llength $strings] rebuffer cells in strings of four or more"
# remove_buffers with no argument would strip every buffer, the clock tree too.
if {[llength $strings] > 0} {
  remove_buffers {*}$strings
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 10000
  puts "Repair: [llength [rebuffer_strings 4]] rebuffer cells in strings of four or more after the second repair"
}
repair_hold -hold_margin 0.05 -max_buffer_percent 20

# Power recovery
# The repairs leave about 5,800 sg13g2_buf_8 on the data nets, which took 8.3 mW of run 23's workload power.
# Each one whose worst setup slack at the slow corner is 1.0 ns or more here steps down to sg13g2_buf_4.
# Global routes read about 0.6 ns worse than these placement estimates, and the repair at global route takes
# back any that a path then needs. The tool's own power recovery (repair_timing -recover_power, 0.3 ns of
# margin) cost 0.36 ns of setup slack at global route in run 24, and swapping buffers at global route left the
# repair there with inconsistent parasitics (EST-0104).
set stepped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] > 0} continue
  if {[get_property [get_pins [$inst getName]/X] slack_max] < 1.0} continue
  replace_cell [get_cells [$inst getName]] sg13g2_buf_4
  incr stepped
}
puts "Repair: $stepped data buffers step down from buf_8 to buf_4"

set_placement_padding -global -left $::detail_padding -right $::detail_padding
detailed_placement {*}$::legal_displacement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Checks and reports
# The checks see scan_en held low, as the functional mode has it, since nothing times the free enable.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constraints
report_design_area
write_db $build_dir/cts.odb

foreach corner {slow fast} {
  puts "\n==== Setup and hold, $corner corner"
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
