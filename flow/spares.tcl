# Spare cells
source flow/settings.tcl
source flow/libraries.tcl
source flow/spare_plan.tcl
read_db $build_dir/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "Spares: no instance $name" }
  return $inst
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Free sites
# Spares stand on legal sites with a free site on each side. Rows inside the SRAM keep-outs were never made,
# so any site of a row is allowed, and the taken sites of earlier spares are remembered row by row.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]

proc free_spot {y x0 x1} {
  if {![dict exists $::rows $y]} { return "" }
  foreach span [dict get $::rows $y] {
    lassign $span left right orient
    if {$x0 < $left || $x1 > $right} continue
    if {[dict exists $::taken $y]} {
      foreach used [dict get $::taken $y] {
        lassign $used used_x0 used_x1
        if {$x0 < $used_x1 + $::site_width && $x1 > $used_x0 - $::site_width} { return "" }
      }
    }
    return $orient
  }
  return ""
}

# Cells are laid left to right along rows about the centre, the nearest rows first, with a gap as wide as each
# cell, so the spares take half the sites there and the placer keeps room for the logic around them.
proc cluster_side {masters} {
  set width 0
  set widest 0
  foreach name $masters {
    set cell_width [[$::db findMaster $name] getWidth]
    incr width [expr {2 * $cell_width}]
    set widest [expr {max($widest, 2 * $cell_width)}]
  }
  return [expr {max($widest, int(sqrt(double($width) * $::row_height)))}]
}

proc lay_out {masters centre_x centre_y} {
  set side [cluster_side $masters]
  set x0 [expr {$centre_x - $side / 2}]
  set x0 [expr {$x0 - $x0 % $::site_width}]
  set x1 [expr {$x0 + $side}]

  # Rows nearest the centre first
  set ranked [lmap row_y $::row_ys { list [expr {abs($row_y + $::row_height / 2 - $centre_y)}] $row_y }]
  set order [lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }]

  set spots {}
  set remaining $masters
  foreach y $order {
    set x $x0
    while {[llength $remaining] > 0} {
      set master [$::db findMaster [lindex $remaining 0]]
      set cell_width [$master getWidth]
      if {$x + $cell_width > $x1} break
      set orient [free_spot $y $x [expr {$x + $cell_width}]]
      if {$orient eq ""} {
        incr x $::site_width
        continue
      }
      dict lappend ::taken $y [list $x [expr {$x + $cell_width}]]
      lappend spots [list [lindex $remaining 0] $x $y $orient]
      set remaining [lrange $remaining 1 end]
      incr x [expr {2 * $cell_width}]
    }
    if {[llength $remaining] == 0} break
  }
  if {[llength $remaining] > 0} { error "Spares: no room about ([um $centre_x], [um $centre_y]) um" }
  return $spots
}

# Cells and ties
# Every input is tied low through a tie cell of at most 8 loads, the kit's fanout limit. A spare flop keeps its
# clock on clk and its scan pins for the stitching. Its data input is tied low, and its reset goes to the reset
# given, or high.
set core_clock [[$block findBTerm clk] getNet]
set spare_count 0
set tie_count 0
proc tie_net {prefix} {
  if {![info exists ::tie_loads] || $::tie_loads >= 8} {
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] ${prefix}_tie_$::tie_index]
    set ::tie_current [odb::dbNet_create $::block ${prefix}_low_$::tie_index]
    [$tie findITerm L_LO] connect $::tie_current
    lappend ::tie_insts $tie
    lappend ::created $tie
    set ::tie_loads 0
    incr ::tie_index
    incr ::tie_count
  }
  incr ::tie_loads
  return $::tie_current
}
proc high_net {prefix} {
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${prefix}_tie_$::tie_index]
  set net [odb::dbNet_create $::block ${prefix}_high_$::tie_index]
  [$tie findITerm L_HI] connect $net
  lappend ::tie_insts $tie
  lappend ::created $tie
  incr ::tie_index
  incr ::tie_count
  return $net
}

# A cluster stands about the given centre, or with east_of set, east of that x, a gap beyond it.
proc add_spares {prefix masters centre_x centre_y reset {east_of ""}} {
  set ::tie_insts {}
  set ::created {}
  set ::tie_index 0
  unset -nocomplain ::tie_loads
  set insts {}
  set index 0
  foreach name $masters {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "Spares: no master $name" }
    set short [regsub {^sg13g2_} $name ""]
    set inst [odb::dbInst_create $::block $master ${prefix}_${short}_$index]
    incr index
    set flop [string match sg13g2_sdf* $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $::core_clock }
        SCD - SCE {}
        RESET_B { $iterm connect [expr {$reset ne "" ? $reset : [high_net $prefix]}] }
        default { $iterm connect [tie_net $prefix] }
      }
    }
    # The stitching joins the next flop of the chain to this output.
    if {$flop} { [$inst findITerm Q] connect [odb::dbNet_create $::block [$inst getName]_q] }
    if {!$flop} { $inst setDoNotTouch 1 }
    lappend insts $inst
    lappend ::created $inst
    incr ::spare_count
  }

  # Each tie goes in just ahead of the cells that it serves.
  set ordered $::created
  set names [lmap inst $ordered { [$inst getMaster] getName }]
  if {$east_of ne ""} {
    set centre_x [expr {$east_of + round($::spare_ready_gap * $::dbu) + [cluster_side $names] / 2}]
  }
  set spots [lay_out [lmap inst $ordered { [$inst getMaster] getName }] $centre_x $centre_y]
  foreach inst $ordered spot $spots {
    lassign $spot name x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  foreach tie $::tie_insts { $tie setDoNotTouch 1 }
  return $insts
}

# Masters interleaved, so that every master is found all over a cluster
proc interleave {counts} {
  set lists {}
  dict for {name count} $counts {
    lappend lists [lrepeat $count $name]
  }
  set longest [tcl::mathfunc::max {*}[lmap list $lists { llength $list }]]
  set masters {}
  for {set index 0} {$index < $longest} {incr index} {
    foreach list $lists {
      if {$index < [llength $list]} { lappend masters [lindex $list $index] }
    }
  }
  return $masters
}

# Clusters
# The ready cluster takes the snapshot ready registers' reset, so that rev B's release flags need no new reset
# branch. With spare_ready_side around it centres on those registers (the base). In release 1.3 it then took
# half the sites around the ready logic and cost the base 0.38 ns of its ready decision, so with east it
# stands beside them instead, spare_ready_gap east of the easternmost one, at their mean height (the compact
# derivative). The register block's cluster centres on the two read data bits that ID changes.
set ready_regs [lmap inst [$block getInsts] {
  expr {[string match {u_snap_in.u_ready.*} [$inst getName]] || [string match {*ready$_DFF*} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $ready_regs] < 3} { error "Spares: found [llength $ready_regs] ready registers" }
set ready_reset [[[find_inst {u_snap_in.ready$_DFF_PN0_}] findITerm RESET_B] getNet]
set read_regs [list [find_inst {ack_data\[0\]$_DFFE_PP_}] [find_inst {ack_data\[1\]$_DFFE_PP_}]]

foreach {cluster anchors reset} [list ready $ready_regs $ready_reset regs $read_regs ""] {
  lassign [centre_of $anchors] x y
  set east_of ""
  if {$cluster eq "ready"} {
    switch $spare_ready_side {
      around {}
      east { set east_of [tcl::mathfunc::max {*}[lmap inst $anchors { [$inst getBBox] xMax }]] }
      default { error "Spares: spare_ready_side $spare_ready_side is neither around nor east" }
    }
  }
  set insts [add_spares spare_$cluster [interleave [dict get $spare_clusters $cluster]] $x $y $reset $east_of]
  lassign [centre_of $insts] x y
  puts [format "Spares: %s cluster of %d cells about (%.1f, %.1f) um" $cluster [llength $insts] [um $x] [um $y]]
}

# Grid
# Nodes stand a pitch apart from half a pitch inside the core. A node whose group would touch an SRAM's halo,
# or that has no rows across its square, is dropped. The rest alternate a scan flop and a buffer, or a MUX2
# and a delay cell, beside their gates, in a checkerboard.
set core [$block getCoreArea]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round(20.0 * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
# Rows must run across the node's square at its middle and both edges. In run 28 two nodes stood where the
# SRAM rows end, with no row within 31 um.
proc rows_cover {x y reach} {
  foreach height [list [expr {$y - $reach}] $y [expr {$y + $reach - $::row_height}]] {
    set found 0
    dict for {row_y spans} $::rows {
      if {$height < $row_y || $height >= $row_y + $::row_height} continue
      foreach span $spans {
        lassign $span left right
        if {$left <= $x - $reach && $right >= $x + $reach} { set found 1 }
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}
set nodes 0
set dropped 0
for {set column 0} {[set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]] < [$core xMax]} {incr column} {
  for {set line 0} {[set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]] < [$core yMax]} {incr line} {
    set clear 1
    foreach box $macro_boxes {
      if {$x + $reach > [$box xMin] - $halo && $x - $reach < [$box xMax] + $halo &&
          $y + $reach > [$box yMin] - $halo && $y - $reach < [$box yMax] + $halo} {
        set clear 0
      }
    }
    if {!$clear || ![rows_cover $x $y $reach]} {
      incr dropped
      continue
    }
    set group $spare_grid_group
    lappend group {*}[lindex $spare_grid_alternate [expr {($column + $line) % 2}]]
    add_spares spare_grid_${column}_$line $group $x $y ""
    incr nodes
  }
}
puts "Spares: grid of $nodes nodes at [format %.0f $spare_grid_pitch] um, $dropped nodes dropped by the SRAM keep-outs or for want of rows"

# Supplies
# global_connect skips dont_touch cells, so the spares and their ties are joined to VDD and VSS here, with
# their hold lifted for the moment.
set held [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
set unpowered 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
if {$unpowered > 0} { error "Spares: $unpowered supply pins of spare cells left open" }

# Count
set by_master [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { dict incr by_master [[$inst getMaster] getName] }
}
puts "Spares: $spare_count spare cells and $tie_count tie cells"
dict for {name count} $by_master {
  puts [format "Spares: %-22s %4d" $name $count]
}

write_db $build_dir/spares.odb
