# Netlist tracing for scan stitching and its check

# Clock port behind a clock pin, through clock gates and buffers
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[info exists ::roots($net)]} { return $::roots($net) }
  set ::roots($net) [trace_clock $net]
  return $::roots($net)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "pin"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Leaf register named stage1, the first stage of ebt_sync and ebt_reset_sync
proc is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]
}
