# Holds the placed design and the flow settings to the floorplan and scan targets
source flow/settings.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/stitch.odb"}]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set open_items 0

# A miss listed in signoff/pending as floorplan.NAME is reported as open and lets the check pass.
set pending_rows {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] \n] {
    if {[regexp {^floorplan\.(\S+)} $line -> key]} { lappend pending_rows $key }
  }
}

proc verdict {ok name detail} {
  if {$ok && $name in $::pending_rows} {
    set word FAIL
    set detail "$detail, but signoff/pending still lists it"
    incr ::failures
  } elseif {$ok} {
    set word PASS
  } elseif {$name in $::pending_rows} {
    set word OPEN
    incr ::open_items
  } else {
    set word FAIL
    incr ::failures
  }
  puts [format "%-4s %-22s %s" $word $name $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - 100.0 * $target_utilization) <= 3.0}] utilization \
  [format "%.1f%% of the core, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

# Macro keep-outs
verdict [expr {$macro_halo >= 20.0}] halo_setting "macro_halo $macro_halo um, at least 20"
proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}
# Cells count only once they are legalized, since global placement leaves them between rows.
set row_y [dict create]
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_y [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
set intruders 0
set margin [expr {round(20.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep_out]} { incr intruders }
  }
  foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlaps [$inst getBBox] {*}$keep_out]} { incr intruders }
  }
}
verdict [expr {$intruders == 0}] keep_out \
  "$intruders [expr {$legal ? "rows or cells" : "rows"}] within 20 um of an SRAM"

# Macro orientation
# Each bank's pin edge must face its band: downward for the north and lower centre rows, upward for the others.
set facing {s0_b0 down s0_b1 down s0_b2 up s0_b3 up s1_b2 down s1_b3 down s1_b0 up s1_b1 up basis down}
set wrong {}
set seen 0
foreach macro $macros {
  if {![regexp {u_bank_(s[01]_b[0-3])|u_(basis)} [$macro getName] -> bank basis]} continue
  set key [expr {$bank ne "" ? $bank : $basis}]
  incr seen
  set pin_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set box [$macro getBBox]
  set side [expr {$pin_y / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
  if {$side ne [dict get $facing $key]} { lappend wrong "$key faces $side" }
}
verdict [expr {$seen == 9 && [llength $wrong] == 0}] macro_orientation \
  "$seen SRAMs found[expr {[llength $wrong] ? ", [join $wrong {, }]" : ""}]"

# Port sides
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected [expr {[string match snap_* $name] ? "west" : [string match wgt_* $name] ? "east" : "south"}]
  set side none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
    }
  }
  if {$side ne $expected} { lappend misplaced "$name on $side" }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Routing layers
set top_layer [$tech findLayer $max_signal_layer]
set metal5 [$tech findLayer Metal5]
verdict [expr {[$top_layer getRoutingLevel] <= [$metal5 getRoutingLevel]}] signal_layers \
  "signals on $min_signal_layer to $max_signal_layer"
proc shape_layer {shape special} {
  if {![$shape isVia]} { return [$shape getTechLayer] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {$special ? [$shape getBlockVia] : [$shape getVia]}]
  }
  return [$via getTopLayer]
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[shape_layer $box 1] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[shape_layer $shape 0] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
verdict [expr {$top_metal2 == 0}] top_metal2 "$top_metal2 shapes on TopMetal2"

# Scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master]} { incr plain }
  if {[regexp {^sg13g2_sdf} $master]} { incr scan }
}
verdict [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain flops"

if {$scan_stitched} {
  source scripts/check_chains.tcl
} else {
  puts [format "%-4s %-22s %s" INFO scan_chains "not stitched yet (scan_stitched 0)"]
}

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: passed, $open_items open as listed in signoff/pending"
