# Global route usage against capacity in each floorplan region, from a routed database and its route segments
source flow/settings.tcl
set routed_db $::env(CONGESTION_DB)
set segments_file $::env(CONGESTION_SEGMENTS)
read_db $routed_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "Congestion: $routed_db has no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set lines [llength $grid_y]
if {$columns < 2 || $lines < 2} {
  error "Congestion: $routed_db has an empty global route grid"
}
set layers {Metal2 Metal3 Metal4 Metal5}
foreach name $layers {
  set horizontal($name) [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
}

proc column_of {x} { return [lsearch -integer -sorted -bisect $::grid_x $x] }
proc line_of {y} { return [lsearch -integer -sorted -bisect $::grid_y $y] }

# Routed usage
# The grid holds each gcell's track capacity and its usage with the blockage added in, so the usage is counted
# again from the segments that grt::write_segments wrote after the route, one per net and gcell edge, and the
# blockage is what is left.
set file [open $segments_file]
set segments 0
set net_edges [dict create]
while {[gets $file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 1 && [lindex $words 0] eq ")"} {
    dict for {edge value} $net_edges {
      incr used($edge)
    }
    set net_edges [dict create]
    continue
  }
  if {[llength $words] != 6} continue
  lassign $words x1 y1 layer x2 y2 other
  if {$layer ne $other || $layer ni $layers} continue
  incr segments
  set column1 [column_of [expr {min($x1, $x2)}]]
  set column2 [column_of [expr {max($x1, $x2)}]]
  set line1 [line_of [expr {min($y1, $y2)}]]
  set line2 [line_of [expr {max($y1, $y2)}]]
  if {$line1 == $line2} {
    for {set column $column1} {$column < $column2} {incr column} {
      dict set net_edges $layer,$column,$line1 1
    }
  } else {
    for {set row $line1} {$row < $line2} {incr row} {
      dict set net_edges $layer,$column1,$row 1
    }
  }
}
close $file
if {$segments == 0} {
  error "Congestion: no routed segment on $layers in $segments_file"
}

# Regions
# The spine lies between the bank columns, and the bands between the bank rows. The centre-row ends are the
# soft keep-outs of the placement, and the basis RAM's surroundings reach as far.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_left + $core_right) / 2}]
set banks {}
set basis ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  if {$master eq $bank_master} { lappend banks $edges }
  if {$master eq $basis_master} { set basis $edges }
}
if {[llength $banks] != 8 || $basis eq ""} {
  error "Congestion: found [llength $banks] banks and [expr {$basis eq "" ? 0 : 1}] basis RAMs, expected 8 and 1"
}
set spine_left [tcl::mathfunc::max {*}[lmap box $banks { expr {[lindex $box 2] < $centre_x ? [lindex $box 2] : [continue]} }]]
set spine_right [tcl::mathfunc::min {*}[lmap box $banks { expr {[lindex $box 0] > $centre_x ? [lindex $box 0] : [continue]} }]]
set rows [lsort -real -unique [lmap box $banks { lindex $box 1 }]]
if {[llength $rows] != 4} {
  error "Congestion: the banks stand in [llength $rows] rows, expected 4"
}
set bank_height [expr {[lindex $banks 0 3] - [lindex $banks 0 1]}]
lassign $rows south_bottom lower_bottom upper_bottom north_bottom
set south_top [expr {$south_bottom + $bank_height}]
set upper_top [expr {$upper_bottom + $bank_height}]
set reach 60.0

proc partition {x y} {
  global spine_left spine_right north_bottom upper_top lower_bottom south_top
  if {$x >= $spine_left && $x < $spine_right} {
    if {$y >= $north_bottom} { return "spine, north end" }
    if {$y >= $upper_top} { return "spine at band N" }
    if {$y >= $lower_bottom} { return "spine at the centre rows" }
    if {$y >= $south_top} { return "spine at band S" }
    return "spine, south end"
  }
  if {$y >= $upper_top && $y < $north_bottom} { return "band N, west and east" }
  if {$y >= $south_top && $y < $lower_bottom} { return "band S, west and east" }
  return "over the bank rows"
}

proc overlaps {x y} {
  global spine_left spine_right lower_bottom upper_top reach basis
  set found {}
  if {$y >= $lower_bottom - $reach && $y < $upper_top + $reach &&
      (abs($x - $spine_left) < $reach || abs($x - $spine_right) < $reach)} {
    lappend found "centre-row ends"
  }
  lassign $basis left bottom right top
  if {$x >= $left - $reach && $x < $right + $reach && $y >= $bottom - $reach && $y < $top + $reach} {
    lappend found "basis RAM and 60 um around it"
  }
  return $found
}

# Sums
# A horizontal layer has no edge east of the last column and a vertical one none north of the last line.
set region_names {}
for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {double([lindex $grid_x $column]) / $dbu}]
  set x1 [expr {$column + 1 < $columns ? double([lindex $grid_x [expr {$column + 1}]]) / $dbu : $core_right}]
  set x [expr {($x0 + $x1) / 2}]
  for {set row 0} {$row < $lines} {incr row} {
    set y0 [expr {double([lindex $grid_y $row]) / $dbu}]
    set y1 [expr {$row + 1 < $lines ? double([lindex $grid_y [expr {$row + 1}]]) / $dbu : $core_top}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $core_left || $x >= $core_right || $y < $core_bottom || $y >= $core_top} continue
    set regions [concat [list [partition $x $y]] [overlaps $x $y]]
    foreach region $regions {
      if {$region ni $region_names} {
        lappend region_names $region
        set area_sum($region) 0.0
        foreach name $layers {
          set total($region,usage,$name) 0.0
          set total($region,capacity,$name) 0.0
        }
      }
      set area_sum($region) [expr {$area_sum($region) + ($x1 - $x0) * ($y1 - $y0)}]
    }
    foreach name $layers {
      if {$horizontal($name) ? $column == $columns - 1 : $row == $lines - 1} continue
      set layer [$tech findLayer $name]
      set tracks [$grid getCapacity $layer $column $row]
      set taken [$grid getUsage $layer $column $row]
      set routed [expr {[info exists used($name,$column,$row)] ? $used($name,$column,$row) : 0}]
      set free [expr {$tracks - ($taken - $routed)}]
      foreach region $regions {
        set total($region,usage,$name) [expr {$total($region,usage,$name) + $routed}]
        set total($region,capacity,$name) [expr {$total($region,capacity,$name) + $free}]
      }
    }
  }
}
set capacity_sum 0.0
foreach region $region_names {
  foreach name $layers {
    set capacity_sum [expr {$capacity_sum + $total($region,capacity,$name)}]
  }
}
if {$capacity_sum <= 0.0} {
  error "Congestion: the global route grid of $routed_db has no capacity"
}

# Report
proc percent {usage capacity} {
  return [expr {$capacity > 0 ? [format %.1f [expr {100.0 * $usage / $capacity}]] : "-"}]
}
puts [format "Congestion: core %.2f x %.2f um, spine %.1f to %.1f um, band N %.1f to %.1f um, band S %.1f to %.1f um, centre rows %.1f to %.1f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $spine_left $spine_right \
  $upper_top $north_bottom $south_top $lower_bottom $lower_bottom $upper_top]
puts [format "Congestion: %d segments from %s, gcells %d x %d" $segments $segments_file $columns $lines]
puts [format "%-32s %10s  %-19s %-19s %-19s %-19s %-19s %-19s" region "area um2" Metal2 Metal3 Metal4 Metal5 vertical horizontal]
foreach region $region_names {
  set cells {}
  foreach name $layers {
    lappend cells [format "%7.0f/%-7.0f %3s%%" $total($region,usage,$name) $total($region,capacity,$name) \
      [percent $total($region,usage,$name) $total($region,capacity,$name)]]
  }
  set vertical [lmap name $layers { expr {$horizontal($name) ? [continue] : $name} }]
  set across [lmap name $layers { expr {$horizontal($name) ? $name : [continue]} }]
  foreach group [list $vertical $across] {
    set usage 0.0
    set capacity 0.0
    foreach name $group {
      set usage [expr {$usage + $total($region,usage,$name)}]
      set capacity [expr {$capacity + $total($region,capacity,$name)}]
    }
    lappend cells [format "%7.0f/%-7.0f %3s%%" $usage $capacity [percent $usage $capacity]]
  }
  puts [format "%-32s %10.0f  %s" $region $area_sum($region) [join $cells "  "]]
}
