# Global placement
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/pdn.odb
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Corner keep-outs
# Every net that joins band N to band S on one side of the die must pass the inner ends of the centre
# SRAM row, where only the halo and the spine are open. We keep cells out of the spine edge beside that
# row and out of the band corners next to it, so that those wires find free tracks there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter [expr {([$core yMax] - [$core yMin]) / 4}]
set corner_reach [expr {round(60.0 * $dbu)}]
set spine_reach [expr {round(($macro_halo + 40.0) * $dbu)}]
set centre_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] > $centre_y - $quarter && [$box yMin] < $centre_y + $quarter} {
    lappend centre_row $box
  }
}
if {[llength $centre_row] != 4} {
  error "Placement: found [llength $centre_row] SRAMs in the centre row, expected 4"
}

foreach side {west east} {
  set boxes [lmap box $centre_row {
    expr {([$box xMax] < $centre_x) == ($side eq "west") ? $box : [continue]}
  }]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  if {$side eq "west"} {
    set inner [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set left [expr {$inner - $corner_reach}]
    set right [expr {$inner + $spine_reach}]
  } else {
    set inner [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set left [expr {$inner - $spine_reach}]
    set right [expr {$inner + $corner_reach}]
  }
  set keepout [odb::dbBlockage_create $block $left [expr {$bottom - $corner_reach}] $right [expr {$top + $corner_reach}]]
  $keepout setSoft
  puts [format "Placement: %s corner keep-out %.1f %.1f %.1f %.1f um" $side \
    [expr {double($left) / $dbu}] [expr {double($bottom - $corner_reach) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top + $corner_reach) / $dbu}]]
}

# Neck keep-out
# With neck_keepout set, the spine between the centre rows is kept free of cells at global placement too,
# so that the wires between the bands find its Metal2 and Metal4 tracks (the compact derivative's neck is
# 388 um wide). Detailed placement may still use its rows for cells that find no room elsewhere.
if {$neck_keepout} {
  set west_inner [tcl::mathfunc::max {*}[lmap box $centre_row { expr {[$box xMax] < $centre_x ? [$box xMax] : [continue]} }]]
  set east_inner [tcl::mathfunc::min {*}[lmap box $centre_row { expr {[$box xMin] > $centre_x ? [$box xMin] : [continue]} }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $centre_row { $box yMin }]]
  set top [tcl::mathfunc::max {*}[lmap box $centre_row { $box yMax }]]
  set keepout [odb::dbBlockage_create $block $west_inner $bottom $east_inner $top]
  $keepout setSoft
  puts [format "Placement: neck keep-out %.1f %.1f %.1f %.1f um" [expr {double($west_inner) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($east_inner) / $dbu}] [expr {double($top) / $dbu}]]
}

# Accumulator region
# With acc_region set (x0 y0 x1 y1 in um), the accumulator file's cells and the select registers of its
# one-cycle loop must stand in that box, which other cells may share.
if {[llength $acc_region] == 4} {
  set region [odb::dbRegion_create $block acc_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $acc_region { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region acc_group]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_acc.* [$inst getName]] || [string match {add_select*} [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Placement: $members accumulator cells held in \[$acc_region\] um"
}

# Timing-driven, since the snapshot capture and the accumulator loop need their cells close together.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# SRAM read capture
# The placer balances a capture register between its SRAM pin and the logic that it feeds, so in run 17 some
# stood up to 279 um from the pin and six read-data pins saw more than the macro's 64 fF. Each register whose
# D input an SRAM's read data drives goes to the row next to its pin, outside the halo, and detailed
# placement settles it there. The wire to the logic then starts at the register's output.
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
      set register [$load getInst]
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set x [expr {$pin_x - $width / 2}]
      set y [expr {$below ? [$box yMin] - round($macro_halo * $dbu) - $height : [$box yMax] + round($macro_halo * $dbu)}]
      $register setLocation $x $y
      incr captured
    }
  }
}
puts "Placement: $captured SRAM read capture registers moved to their pins"

check_constraints
report_design_area
write_db $build_dir/place.odb
