# Trial metal-only fixes through grid spares, against the detour cost that the grid pitch allows
source flow/settings.tcl
source flow/checks.tcl
set step $::env(TRIAL_STEP)
if {$step ni {sites calibrate fix}} {
  error "Trial: unknown step $step"
}
set trial_dir $::env(TRIAL_DIR)
set database $::env(TRIAL_DB)
set spef $::env(TRIAL_SPEF)

define_corners slow
foreach lib [dict get $corner_libs slow] {
  read_liberty -corner slow $lib
}
set_thread_count $threads
read_db $database
# A one-net estimate crashes unless a full estimate has bound the estimator to the block. Run ahead of the wire
# values, the full estimate binds it and annotates no net; the Tcl command would skip it for want of wire values.
est::estimate_parasitics_cmd placement ""
set rc_corners slow
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
# The SPEF is the slow corner's view, its unit line already scaled by 1.12, so it is read as it is.
read_spef -corner slow $spef
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
# clk and ring_clk are asynchronous, and every path between them has its own bound.
suppress_message STA 1010

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [centre [$iterm getInst]] }
  return [list $x $y]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc endpoint_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "" }
  set slack [get_property [lindex $paths 0] slack]
  if {abs($slack) > 1e6} { return "" }
  return $slack
}

# A one-net estimate leaves the delays already computed in place, so they are all dropped after it.
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
}

# Free grid spares
# A spare is free while every input but its clock, scan and reset pins is on a tie cell.
proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
    if {![is_tie_net [$iterm getNet]]} { return 0 }
  }
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}
set node_gates [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_grid_\d+_\d+)_(nand2_1|inv_1)_\d+$} [$inst getName] -> node kind]} continue
  if {![is_free $inst]} continue
  dict set node_gates $node $kind $inst
}
set nodes [dict create]
dict for {node gates} $node_gates {
  if {![dict exists $gates nand2_1] || ![dict exists $gates inv_1]} continue
  lassign [centre [dict get $gates nand2_1]] nand_x nand_y
  lassign [centre [dict get $gates inv_1]] inv_x inv_y
  dict set nodes $node [list [expr {($nand_x + $inv_x) / 2}] [expr {($nand_y + $inv_y) / 2}]]
}
puts "Trial: [dict size $nodes] grid nodes with a free nand2_1 and inv_1"

proc nearest_node {point} {
  set best ""
  dict for {node place} $::nodes {
    set distance [manhattan $point $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Sites
# Register D pins of the func mode at 0.3 to 1.0 ns of setup slack. In each tile of a 4 x 3 split of the core,
# the one farthest from its node and the one at the tile's median distance, then the farthest of four more nodes.
if {$step eq "sites"} {
  set core [$block getCoreArea]
  set columns 4
  set lines 3
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $lines}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_min 0.3 -slack_max 1.0]
  set candidates {}
  set separated_count 0
  set file [open $trial_dir/candidates.txt w]
  puts $file [format "%-56s %-22s %9s %9s %9s %s" endpoint node "x um" "y um" "dist um" "slack ns"]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst_name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    if {[string match spare_* $inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "Trial: no instance $inst_name in the database" }
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set point [pin_point [$inst findITerm D]]
    lassign [nearest_node $point] node distance
    lassign $point x y
    lassign [dict get $nodes $node] node_x node_y
    set slack [get_property $path slack]
    # The estimate cannot see a wire going round the end of an SRAM row, so such sites are left out.
    set across [separated $x $y $node_x $node_y]
    if {$across} { incr separated_count }
    puts $file [format "%-56s %-22s %9.1f %9.1f %9.1f %.3f%s" $inst_name $node [um $x] [um $y] [um $distance] $slack \
      [expr {$across ? "  across an SRAM row" : ""}]]
    if {$across} continue
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_height))}]
    lappend candidates [list $inst_name $node [um $distance] $slack $column $line]
  }
  close $file
  puts "Trial: [llength $candidates] D pins at 0.3 to 1.0 ns, $separated_count more across an SRAM row from their node"

  set chosen [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set tile [lsort -real -decreasing -index 2 [lmap candidate $candidates {
        expr {[lindex $candidate 4] == $column && [lindex $candidate 5] == $line ? $candidate : [continue]}
      }]]
      if {[llength $tile] == 0} continue
      dict set chosen [lindex $tile 0 0] [list far [lindex $tile 0]]
      set middle [lindex $tile [expr {[llength $tile] / 2}]]
      if {![dict exists $chosen [lindex $middle 0]]} { dict set chosen [lindex $middle 0] [list median $middle] }
    }
  }
  set extra 0
  set used [lsort -unique [lmap entry [dict values $chosen] { lindex $entry 1 1 }]]
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {$extra >= 4} break
    if {[dict exists $chosen [lindex $candidate 0]] || [lindex $candidate 1] in $used} continue
    dict set chosen [lindex $candidate 0] [list farthest $candidate]
    lappend used [lindex $candidate 1]
    incr extra
  }

  set file [open $trial_dir/sites.txt w]
  set index 0
  foreach {name entry} [lsort -stride 2 -index {1 1 2} -real -decreasing $chosen] {
    lassign $entry reason candidate
    lassign $candidate inst_name node distance slack column line
    puts $file [list [incr index] $inst_name $node [format %.1f $distance] [format %.4f $slack] "tile ${column}_$line $reason"]
  }
  close $file
  puts "Trial: $index sites written to $trial_dir/sites.txt"
}

# Estimate against extraction
# Long two-pin signal nets of the base, their wire capacitance as extracted and then as estimated from placement
if {$step eq "calibrate"} {
  proc wire_capacitance {name} {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: (?:\S+-)?(\S+)} $text -> value]} {
      error "Trial: no wire capacitance for $name: $text"
    }
    return $value
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getBTermCount] > 0 || [$net getITermCount] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set load [lindex [lmap iterm [$net getITerms] { expr {$iterm ne $driver ? $iterm : [continue]} }] 0]
    if {![$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set length [um [manhattan [pin_point $driver] [pin_point $load]]]
    if {$length >= 100 && $length <= 400} { lappend nets [list $net $length] }
  }
  set step_size [expr {max(1, [llength $nets] / 200)}]
  set file [open $trial_dir/calibration.txt w]
  puts $file [format "%-48s %-16s %9s %12s %12s %7s" net driver "dist um" "extr fF" "est fF" ratio]
  set ratios {}
  set extracted_sum 0.0
  set estimated_sum 0.0
  set length_sum 0.0
  for {set index 0} {$index < [llength $nets]} {incr index $step_size} {
    lassign [lindex $nets $index] net length
    set extracted [expr {[wire_capacitance [$net getName]] * 1000}]
    est::estimate_parasitic_net [get_nets [$net getName]]
    set estimated [expr {[wire_capacitance [$net getName]] * 1000}]
    set ratio [expr {$extracted / $estimated}]
    lappend ratios $ratio
    set extracted_sum [expr {$extracted_sum + $extracted}]
    set estimated_sum [expr {$estimated_sum + $estimated}]
    set length_sum [expr {$length_sum + $length}]
    puts $file [format "%-48s %-16s %9.1f %12.2f %12.2f %7.3f" [$net getName] \
      [[[[$net getFirstOutput] getInst] getMaster] getName] $length $extracted $estimated $ratio]
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  set summary [format "Trial: %d two-pin nets of 100 to 400 um, extracted over estimated wire capacitance: median %.3f,\
    10%% %.3f, 90%% %.3f; %.3f fF/um extracted and %.3f fF/um estimated per um of driver-to-load distance" \
    $count [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count / 10}]] \
    [lindex $ratios [expr {$count * 9 / 10}]] [expr {$extracted_sum / $length_sum}] [expr {$estimated_sum / $length_sum}]]
  puts $file $summary
  close $file
  puts $summary
}

# One site
if {$step eq "fix"} {
  set index $::env(TRIAL_SITE)
  set file [open $trial_dir/sites.txt]
  set entry [lsearch -inline -index 0 [split [string trim [read $file]] \n] $index]
  close $file
  if {$entry eq ""} { error "Trial: no site $index in $trial_dir/sites.txt" }
  lassign $entry index inst_name node
  file mkdir $trial_dir/sites
  set result [open $trial_dir/sites/$index.txt w]
  puts $result [join [list $index $inst_name $node FAILED "the session stopped before the site was measured"] \t]
  flush $result

  set flop [$block findInst $inst_name]
  set d_pin [$flop findITerm D]
  set endpoint [get_pins $inst_name/D]
  set source [$d_pin getNet]
  set driver [$source getFirstOutput]
  set nand [dict get $node_gates $node nand2_1]
  set inv [dict get $node_gates $node inv_1]
  set d_point [pin_point $d_pin]
  set out_point [pin_point [$nand findITerm A]]
  set back_point [pin_point [$inv findITerm Y]]
  set distance [expr {([manhattan $d_point $out_point] + [manhattan $d_point $back_point]) / 2.0}]
  set added [expr {[manhattan [pin_point $driver] $out_point] + [manhattan $back_point $d_point]
                   - [manhattan [pin_point $driver] $d_point]}]

  set before [endpoint_slack $endpoint]
  if {$before eq ""} { error "Trial: $inst_name/D has no constrained path in the base" }
  puts "\n==== Base, extracted"
  report_checks -to $endpoint -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 3

  # Tie high
  # The grid's gate inputs are all tied low, which would hold the nand2 at 1. Its other input goes to the nearest
  # spare tie-high net with a load to spare, as a metal-only fix would do.
  set high ""
  foreach net [$block getNets] {
    if {![string match spare_*_high_* [$net getName]]} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$loads >= 8} continue
    set tie_distance [manhattan [centre [[$net getFirstOutput] getInst]] [centre $nand]]
    if {$high eq "" || $tie_distance < $high_distance} {
      set high $net
      set high_distance $tie_distance
    }
  }
  if {$high eq ""} { error "Trial: no spare tie-high net with a free load" }
  puts [format "Trial: %s/B to %s, %.1f um away" [$nand getName] [$high getName] [um $high_distance]]

  # Wire the spares in
  # driver -> nand2 (B high) -> inv -> D keeps the logic.
  set low_nets [lsort -unique [list [[$nand findITerm A] getNet] [[$nand findITerm B] getNet] [[$inv findITerm A] getNet]]]
  set held [lmap inst [list $nand $inv] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
  foreach inst $held { $inst setDoNotTouch 0 }
  set inverted [odb::dbNet_create $block trial_fix_inverted]
  set restored [odb::dbNet_create $block trial_fix_restored]
  foreach {iterm net} [list [$nand findITerm A] $source [$nand findITerm B] $high [$nand findITerm Y] $inverted \
                            [$inv findITerm A] $inverted [$inv findITerm Y] $restored $d_pin $restored] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  foreach inst $held { $inst setDoNotTouch 1 }
  set changed [concat [list $source $inverted $restored $high] $low_nets]

  # The changed nets on placement estimates, every other net on the extraction
  estimate_nets $changed
  set after [endpoint_slack $endpoint]
  puts "\n==== Fix through $node"
  report_checks -to $endpoint -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 3

  # Zero-detour reference
  # Both spares move onto the register, so the same gates and nets are timed without the way to the node and back.
  lassign [$flop getLocation] flop_x flop_y
  foreach inst [list $nand $inv] {
    $inst setPlacementStatus PLACED
    $inst setLocation $flop_x $flop_y
  }
  estimate_nets $changed
  set reference [endpoint_slack $endpoint]
  puts "\n==== Reference, spares on the register"
  report_checks -to $endpoint -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 3

  if {$after eq "" || $reference eq ""} { error "Trial: $inst_name/D lost its constrained path after the fix" }
  seek $result 0
  chan truncate $result
  puts $result [join [list $index $inst_name $node [format %.1f [um $distance]] [format %.4f $before] \
    [format %.4f $after] [format %.4f $reference] [format %.1f [um $added]] [$high getName] \
    [[[$driver getInst] getMaster] getName]] \t]
  close $result
  puts [format "Trial: site %s %s, %.1f um from %s, slack %.3f ns, %.3f ns after, %.3f ns with no detour" \
    $index $inst_name [um $distance] $node $before $after $reference]
}
