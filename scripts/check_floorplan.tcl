# Holds the placed design and the flow settings to the floorplan and scan targets
source flow/settings.tcl
source flow/spare_plan.tcl
source flow/pins.tcl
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

# Macro places
# Banks flush with the west and east core edges, the north and south rows on the core's edges, and the
# basis RAM centred on the spine, on the north edge or one halo under the north row as basis_place gives.
set wrong {}
set boxes [dict create]
foreach macro $macros {
  if {[regexp {u_bank_(s[01]_b[0-3])|u_(basis)} [$macro getName] -> bank basis]} {
    dict set boxes [expr {$bank ne "" ? $bank : $basis}] [$macro getBBox]
  }
}
if {[dict size $boxes] == 9} {
  foreach key {s0_b0 s0_b2 s1_b2 s1_b0} {
    if {[[dict get $boxes $key] xMin] != [$core xMin]} { lappend wrong "$key off the west edge" }
  }
  foreach key {s0_b1 s0_b3 s1_b3 s1_b1} {
    if {[[dict get $boxes $key] xMax] - [$core xMax] > [expr {round(0.48 * $dbu)}] || [[dict get $boxes $key] xMax] > [$core xMax]} {
      lappend wrong "$key off the east edge"
    }
  }
  foreach key {s1_b0 s1_b1} {
    if {[[dict get $boxes $key] yMin] != [$core yMin]} { lappend wrong "$key off the south edge" }
  }
  set row_step [expr {round(3.78 * $dbu)}]
  foreach key {s0_b0 s0_b1} {
    if {[$core yMax] - [[dict get $boxes $key] yMax] >= $row_step} { lappend wrong "$key off the north edge" }
  }
  set basis_box [dict get $boxes basis]
  set offset [expr {abs(([$basis_box xMin] + [$basis_box xMax]) - ([$core xMin] + [$core xMax])) / 2.0}]
  if {$offset > 0.48 * $dbu} { lappend wrong [format "basis %.1f um off the spine's centre" [um $offset]] }
  set north_bottom [[dict get $boxes s0_b0] yMin]
  switch $basis_place {
    north_edge { set gap [expr {[$core yMax] - [$basis_box yMax]}] }
    under_north_row { set gap [expr {$north_bottom - round($macro_halo * $dbu) - [$basis_box yMax]}] }
    default { set gap -1 }
  }
  if {$gap < 0 || $gap >= $row_step} { lappend wrong "basis not at its place ($basis_place)" }
} else {
  lappend wrong "[dict size $boxes] of 9 SRAMs found"
}
verdict [expr {[llength $wrong] == 0}] macro_places \
  "basis $basis_place[expr {[llength $wrong] ? ", [join [lrange $wrong 0 4] {, }]" : ""}]"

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

# Pin order
# West and east pins from north to south, south pins from west to east, as flow/pins.tcl lists them
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}
set disordered {}
foreach {edge pins axis sign} [list west $west_pins 1 -1 east $east_pins 1 -1 south $south_pins 0 1] {
  set previous ""
  foreach pin $pins {
    set centre [pin_centre $pin]
    if {$centre eq ""} { lappend disordered "$pin missing"; continue }
    set along [expr {$sign * [lindex $centre $axis]}]
    if {$previous ne "" && $along <= [lindex $previous 1]} { lappend disordered "$pin before [lindex $previous 0] on the $edge edge" }
    set previous [list $pin $along]
  }
}
verdict [expr {[llength $disordered] == 0}] pin_order \
  "[llength $disordered] ports out of order[expr {[llength $disordered] ? ": [join [lrange $disordered 0 4] {, }]" : ""}]"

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

# Spare cells
# Counts by master against the plan, each cluster about its registers, each grid group at its node, and every
# spare input tied.
set spares [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(ready|regs|grid_(\d+)_(\d+))_} [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  dict lappend spares [lindex [regexp -inline {^spare_(ready|regs|grid_\d+_\d+)_} [$inst getName]] 1] $inst
}
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc farthest {insts x y} {
  set far 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    foreach corner_x [list [$box xMin] [$box xMax]] corner_y [list [$box yMin] [$box yMax]] {
      set far [expr {max($far, abs($corner_x - $x), abs($corner_y - $y))}]
    }
  }
  return [um $far]
}
set ready_regs [lmap inst [$block getInsts] {
  expr {[string match {u_snap_in.u_ready.*} [$inst getName]] && ![string match spare_* [$inst getName]]
        || [string match {*ready$_DFF*} [$inst getName]] ? $inst : [continue]}
}]
set read_regs [lmap name {{ack_data\[0\]$_DFFE_PP_} {ack_data\[1\]$_DFFE_PP_}} { $block findInst $name }]
set wrong {}
foreach {cluster anchors} [list ready $ready_regs regs $read_regs] {
  set insts [expr {[dict exists $spares $cluster] ? [dict get $spares $cluster] : {}}]
  set found [dict create]
  foreach inst $insts { dict incr found [[$inst getMaster] getName] }
  dict for {name count} [dict get $spare_clusters $cluster] {
    set seen [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$seen != $count} { lappend wrong "$cluster has $seen $name, plan $count" }
  }
  if {[llength $insts] == 0 || [llength $anchors] == 0 || "NULL" in $anchors} {
    lappend wrong "$cluster cluster or its registers missing"
    continue
  }
  set reach [farthest $insts {*}[centre_of $anchors]]
  # Beside rather than around: every ready register west of the cluster's cells
  if {$cluster eq "ready" && $spare_ready_side eq "east"} {
    set cluster_west [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
    set inside [llength [lmap inst $anchors { expr {[[$inst getBBox] xMax] > $cluster_west ? 1 : [continue]} }]]
    if {$inside > 0} { lappend wrong "$inside ready registers east of the ready cluster's west edge" }
  }
  if {$reach > $spare_cluster_reach} {
    lappend wrong [format "%s cluster reaches %.1f um from its registers, plan %.0f" $cluster $reach $spare_cluster_reach]
  }
  puts [format "INFO spare_cluster %s: %d cells within %.1f um of its %d registers" $cluster [llength $insts] $reach [llength $anchors]]
}

set pitch [expr {round($spare_grid_pitch * $dbu)}]
set row_step [[lindex [$block getRows] 0] getBBox]
set row_step [expr {[$row_step yMax] - [$row_step yMin]}]
set expected_nodes 0
set reach [expr {round(20.0 * $dbu)}]
for {set column 0} {[set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]] < [$core xMax]} {incr column} {
  for {set line 0} {[set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]] < [$core yMax]} {incr line} {
    set clear 1
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x + $reach > [$box xMin] - $margin && $x - $reach < [$box xMax] + $margin &&
          $y + $reach > [$box yMin] - $margin && $y - $reach < [$box yMax] + $margin} { set clear 0 }
    }
    foreach height [list [expr {$y - $reach}] $y [expr {$y + $reach - $row_step}]] {
      set found 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {$height >= [$box yMin] && $height < [$box yMax] && [$box xMin] <= $x - $reach && [$box xMax] >= $x + $reach} { set found 1 }
      }
      if {!$found} { set clear 0 }
    }
    if {!$clear} continue
    incr expected_nodes
    set key grid_${column}_$line
    set insts [expr {[dict exists $spares $key] ? [dict get $spares $key] : {}}]
    set masters [lsort [lmap inst $insts { [$inst getMaster] getName }]]
    set planned [lsort [concat $spare_grid_group {*}[lindex $spare_grid_alternate [expr {($column + $line) % 2}]]]]
    if {$masters ne $planned} {
      lappend wrong "node $column,$line holds [llength $insts] cells, not its group"
    } elseif {[farthest $insts $x $y] > $spare_node_reach} {
      lappend wrong [format "node %d,%d reaches %.1f um from its point" $column $line [farthest $insts $x $y]]
    }
  }
}
set grid_nodes [llength [lmap key [dict keys $spares] { expr {[string match grid_* $key] ? 1 : [continue]} }]]
if {$grid_nodes != $expected_nodes} { lappend wrong "$grid_nodes grid nodes, plan $expected_nodes" }

set untied 0
set touchable 0
dict for {key insts} $spares {
  foreach inst $insts {
    set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
    if {!$flop && ![$inst isDoNotTouch]} { incr touchable }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} { incr untied }
    }
  }
}
if {$untied > 0} { lappend wrong "$untied spare inputs not tied low" }
if {$touchable > 0} { lappend wrong "$touchable spare gates not dont_touch" }
set total [tcl::mathop::+ {*}[lmap insts [dict values $spares] { llength $insts }]]
verdict [expr {[llength $wrong] == 0}] spare_cells \
  "$total spares, $grid_nodes grid nodes at [format %.0f $spare_grid_pitch] um[expr {[llength $wrong] ? ", [join [lrange $wrong 0 4] {, }]" : ""}]"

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
