# Electrical repair of the rev B ECO on its own extraction
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
unset_case_analysis [get_ports scan_en]
read_corner_spefs $build_dir/eco.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Drivers over their limits
# The router moves wires of nets next to the change too. In the first ECO with the new cells held near the
# ready registers, one such net, from place17751 (sg13g2_buf_1) to u_bank_s0_b0.b_rd_en, came out at 302.6 fF
# against the limit of 300 fF. So each driver that the extraction shows over a slew or capacitance limit
# takes the next larger cell of its kind, as in the base's ECO. SRAM pins and cells the kit has in one size
# only are left as they are.
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} { return "" }
  foreach step {2 4 8 16} {
    if {$step <= $size || ($kind eq "sg13g2_buf" && $step < 4)} continue
    set found [[ord::get_db] findMaster ${kind}_$step]
    if {$found ne "NULL"} { return $found }
  }
  return ""
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
puts $violations
set resized [dict create]
foreach line [split $violations \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  if {[dict exists $resized [[$driver getInst] getName]]} continue
  set larger [larger_master [[$driver getInst] getMaster]]
  if {$larger eq ""} continue
  dict set resized [[$driver getInst] getName] [list [$driver getInst] $larger]
}
puts "ECO repair: [dict size $resized] drivers over their limits take a larger cell"

if {[dict size $resized] > 0} {
  global_route -start_incremental
  dict for {name data} $resized {
    lassign $data inst larger
    puts "ECO repair: $name [[$inst getMaster] getName] to [$larger getName]"
    $inst swapMaster $larger
  }

  # Legalization
  # Fill gives way within a few rows of each resized cell, and every other cell is locked.
  set margin_x [expr {10 * [$block getDbUnitsPerMicron]}]
  set margin_y [expr {6 * [$block getDbUnitsPerMicron]}]
  set boxes [lmap inst [lmap data [dict values $resized] { lindex $data 0 }] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
  }]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed nets
  set changed [dict create]
  dict for {name data} $resized {
    foreach iterm [[lindex $data 0] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO repair: [dict size $changed] nets to route again"
  global_route -end_incremental
  global_connect
  check_placement -verbose

  proc route {} {
    detailed_route \
      -output_drc $::build_dir/final_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  }
  route
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    route
  }
  check_antennas

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
