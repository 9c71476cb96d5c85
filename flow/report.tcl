# Placed timing at the slow corner, ideal clocks

proc report_group {title args} {
  puts "\n==== $title"
  report_checks -corner slow -path_delay max -digits 3 -fields {slew cap fanout} {*}$args
}

proc registers_of {pattern} {
  set found [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" $pattern]
  if {[llength $found] == 0} {
    error "Report: no registers match $pattern"
  }
  return $found
}

# Registers that capture a bank's read data, through any repair buffers
proc capture_registers {bank} {
  set macro ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master && [string match *$bank.* [$inst getName]]} { set macro $inst }
  }
  if {$macro eq ""} {
    error "Report: no SRAM in $bank"
  }
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
  set names {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend names [$inst getName]
      } elseif {[string match sg13g2_buf* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    lappend cells {*}[get_cells $name]
  }
  return $cells
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set accumulator [registers_of *u_acc.*]
set north_west_capture [capture_registers u_bank_s0_b0]
set north_west_port [registers_of *u_bank_s0_b0.*]
set north_east_capture [capture_registers u_bank_s0_b1]
set north_east_port [registers_of *u_bank_s0_b1.*]

puts "\n==== Summary"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3

report_group "Worst paths" -group_path_count 5
report_group "Scatter accumulate loop" -from $accumulator -to $accumulator
report_group "SRAM read capture" -from $macros
report_group "SRAM inputs" -to $macros
report_group "Snapshot capture" -from [get_ports {snap_valid snap_sos snap_data[*]}]
report_group "snap_ready" -to [get_ports snap_ready]
report_group "North-west bank to spine" -from $north_west_capture
report_group "Spine to north-west bank" -to $north_west_port
report_group "North-east bank to spine" -from $north_east_capture
report_group "Spine to north-east bank" -to $north_east_port
report_group "Weight outputs" -to [get_ports {wgt_*}]
report_group "Reset release" -from [get_ports {rst_n ring_rst_n}]
report_group "Ring crossing" -from [get_clocks ring_clk] -to [get_clocks clk]

puts "\n==== Electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
