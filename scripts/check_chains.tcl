# Scan chains traced from scan_in to scan_out, sourced by check_floorplan.tcl
source flow/scan_trace.tcl

# Scan inputs reached from a net, through buffers and delay cells
proc next_links {net} {
  set found {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match sg13g2_and2* $master] && [[$iterm getMTerm] getName] eq "A")} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

set chain_faults {}
set length_faults {}
set stitched 0
for {set index 0} {$index <= $scan_core_chains} {incr index} {
  set domain [expr {$index < $scan_core_chains ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      if {[clock_root [$last findITerm CLK]] ne $domain} {
        lappend chain_faults "chain $index leaves $domain at [$last getName]"
        break
      }
      set net [[$last findITerm Q] getNet]
      continue
    }
    if {[llength $flops] == 0 && [lsearch -exact $links [list port "scan_out\[$index\]"]] >= 0} {
      set ended 1
    } else {
      lappend chain_faults "chain $index branches or breaks after $length flops"
    }
    break
  }
  if {!$ended} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    continue
  }
  if {$index < $scan_core_chains && $length > $scan_max_length} {
    lappend length_faults "chain $index holds $length flops, over $scan_max_length"
  }
  if {$length == 0} {
    lappend chain_faults "chain $index is empty"
  } elseif {[is_first_stage $last]} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
  }
  puts [format "INFO %-22s chain %d, %d flops on %s" scan_chain $index $length $domain]
  incr stitched $length
}
if {$stitched != $scan} {
  lappend chain_faults "chains hold $stitched of $scan scan flops"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  "[expr {$scan_core_chains + 1}] chains, $stitched flops[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 3] {; }]" : ""}]"
verdict [expr {[llength $length_faults] == 0}] scan_chain_length \
  "longest core chain at most $scan_max_length flops[expr {[llength $length_faults] ? ": [join [lrange $length_faults 0 3] {; }]" : ""}]"
