# Rev B as a metal-only ECO on the base's routed database
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
set base_dir [setting build_dir ebtrack]
read_db $base_dir/final.odb
read_timing constraints/ebtrack_func.sdc $base_dir/eco2.spef
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Crossing bounds, test controls and scan inputs as in the base's ECO
unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_in[8]}]

proc report_ready {title} {
  puts "\n==== $title"
  foreach port {snap_valid snap_sos} {
    report_checks -from [get_ports $port] -path_delay max -corner slow -digits 3 -format end
  }
  report_checks -path_delay max -corner slow -digits 3 -format end
  report_checks -path_delay min -corner fast -digits 3 -format end
}
report_ready "Base, from the snapshot pins"

# Snapshot of the base
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

global_route -start_incremental

source $build_dir/cones_spares.tcl

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}
proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A new register of the cones is the spare flop that it was given.
set spare_of [dict create]
proc find_inst {name} {
  if {[dict exists $::spare_of $name]} { return [dict get $::spare_of $name] }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the base" }
  return $inst
}
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_diode $iterm] ? $iterm : [continue]} }]]
}

# The net that a buffer tree starts from
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# An input port's net behind its port buffers
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "ECO: no port $name" }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_diode $iterm] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Free spares
# A spare is free while every input but its clock, scan and reset pins is on a tie cell.
proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
    if {![is_tie_net [$iterm getNet]]} { set tied 0 }
  }
  if {$tied} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master insts} $free {
  puts "ECO: [llength $insts] free spares of $master"
}

proc take_spare {master x y {prefix ""}} {
  if {![dict exists $::free $master]} { error "ECO: no spare $master left" }
  set candidates [dict get $::free $master]
  if {$prefix ne ""} {
    set own [lmap inst $candidates { expr {[string match $prefix* [$inst getName]] ? $inst : [continue]} }]
    if {[llength $own] > 0} { set candidates $own }
  }
  set best ""
  foreach inst $candidates {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no spare $master left" }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  # The hold is lifted while the spare is wired in and put back at the end.
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
    lappend ::held $best
  }
  return $best
}

set held {}

# Untie and connect
set cut_nets [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::cut_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::cut_nets [$net getName] $net
}

set anchor [find_inst {u_snap_in.u_ready.rows_issued\[4\]$_DFF_PN0_}]
lassign [centre $anchor] anchor_x anchor_y

# Release flags
# Each new register takes the ready cluster's free spare flop nearest the ready registers.
set report [open $build_dir/spare_assignment.txt w]
puts $report [format "%-48s %-22s %-30s %8s" "gate or register" master spare "distance"]
set registers {}
foreach entry $revb_registers {
  lassign $entry kind name master data
  if {$kind eq "new"} {
    set inst [take_spare [string map {sg13g2_df sg13g2_sdf} $master] $anchor_x $anchor_y]
    dict set spare_of $name $inst
    lassign [centre $inst] x y
    puts $report [format "%-48s %-22s %-30s %8.1f" $name [[$inst getMaster] getName] [$inst getName] \
      [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]]
  } else {
    set inst [find_inst $name]
  }
  lappend registers [list $kind $inst $data]
}

# Targets
# Each cone gate is wanted at the mean of the cells it connects to. Leaf references give fixed points, and a
# few rounds of averaging settle the gates that connect only to each other.
proc leaf_point {data} {
  lassign $data kind name pin
  switch $kind {
    q - d { return [centre [find_inst $name]] }
    gate { return [centre [find_inst $name]] }
    port {
      set net [port_net $name]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { return [centre [$driver getInst]] }
      return ""
    }
    default { return "" }
  }
}
set gate_pins [dict create]
set net_users [dict create]
foreach entry $revb_gates {
  lassign $entry index master pins
  dict set gate_pins $index [list $master $pins]
  foreach {pin data} $pins {
    if {[lindex $data 0] eq "net"} { dict lappend net_users [lindex $data 1] $index }
  }
}
set register_points [dict create]
foreach entry $revb_registers {
  lassign $entry kind name master data
  if {[lindex $data 0] eq "net"} {
    set point [centre [find_inst $name]]
    dict lappend register_points [lindex $data 1] $point
  }
}
set target [dict create]
dict for {index entry} $gate_pins {
  dict set target $index [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 40} {incr round} {
  dict for {index entry} $gate_pins {
    lassign $entry master pins
    set points {}
    foreach {pin data} $pins {
      if {[lindex $data 0] eq "net"} {
        foreach other [dict get $net_users [lindex $data 1]] {
          if {$other != $index} { lappend points [dict get $target $other] }
        }
        if {[dict exists $register_points [lindex $data 1]]} { lappend points {*}[dict get $register_points [lindex $data 1]] }
      } elseif {[set point [leaf_point $data]] ne ""} {
        lappend points $point
      }
    }
    if {[llength $points] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set target $index [list $x $y]
  }
}

# Assignment
# Gates go in order of their logic depth from the registers, then of their distance from the ready registers,
# each to the free spare of its master nearest its target. A gate whose target lies within cluster_pull of the
# ready registers keeps to the ready cluster while it has a spare of that master. Targets are pulled toward
# the snapshot pins' buffers on the west edge, and a grid node there put cone gates 100 to 290 um from the
# ready flops, on paths that start and end in the cluster. The gates next to the registers lie on every path
# of their cone, so they choose first.
set cluster_pull [expr {250 * $dbu}]
set driver_of [dict create]
dict for {index entry} $gate_pins {
  foreach {pin data} [lindex $entry 1] {
    if {$pin in {X Y} && [lindex $data 0] eq "net"} { dict set driver_of [lindex $data 1] $index }
  }
}
set depth [dict create]
set level_gates [lmap net [dict keys $register_points] { expr {[dict exists $driver_of $net] ? [dict get $driver_of $net] : [continue]} }]
for {set level 0} {[llength $level_gates] > 0} {incr level} {
  set next {}
  foreach index $level_gates {
    if {[dict exists $depth $index]} continue
    dict set depth $index $level
    foreach {pin data} [lindex [dict get $gate_pins $index] 1] {
      if {$pin ni {X Y} && [lindex $data 0] eq "net" && [dict exists $driver_of [lindex $data 1]]} {
        lappend next [dict get $driver_of [lindex $data 1]]
      }
    }
  }
  set level_gates $next
}
set assigned [dict create]
set order [lsort -integer -index 0 [lsort -real -index 1 [lmap index [dict keys $gate_pins] {
  lassign [dict get $target $index] x y
  if {![dict exists $depth $index]} { error "ECO: cone gate $index reaches no register" }
  list [dict get $depth $index] [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $index
}]]]
foreach item $order {
  set index [lindex $item 2]
  lassign [dict get $target $index] x y
  set master [lindex [dict get $gate_pins $index] 0]
  set prefix ""
  if {abs($x - $anchor_x) + abs($y - $anchor_y) <= $cluster_pull} { set prefix spare_ready_ }
  set inst [take_spare $master $x $y $prefix]
  dict set assigned $index $inst
  lassign [centre $inst] spare_x spare_y
  puts $report [format "%-48s %-22s %-30s %8.1f" "gate $index" $master [$inst getName] \
    [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]]
}

# Outputs
set cone_nets [dict create]
set new_nets [dict create]
dict for {index entry} $gate_pins {
  lassign $entry master pins
  set inst [dict get $assigned $index]
  foreach {pin data} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set net [odb::dbNet_create $block revb_net_[lindex $data 1]]
      if {$net eq "NULL"} { error "ECO: net revb_net_[lindex $data 1] exists already" }
      dict set cone_nets [lindex $data 1] $net
      dict set new_nets [$net getName] $net
      [$inst findITerm $pin] connect $net
    }
  }
}

# Inputs
# A leaf net that already drives the kit's fanout limit of 8 is taken from further up its buffer tree where a
# load is free there, or else one of its loads moves behind a spare buffer that then serves the new load too.
proc split_full {net x y} {
  set buffer [take_spare sg13g2_buf_2 $x $y]
  set moved ""
  set moved_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode $iterm]} continue
    lassign [centre [$iterm getInst]] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$moved eq "" || $distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set branch [odb::dbNet_create $::block revb_split_[$buffer getName]]
  dict set ::new_nets [$branch getName] $branch
  attach [$buffer findITerm A] $net
  [$buffer findITerm X] connect $branch
  attach $moved $branch
  puts "ECO: [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind [$buffer getName] off the full net [$net getName]"
  return $branch
}
proc with_free_load {net x y} {
  set start $net
  while {[load_count $net] >= 8} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return [split_full $start $x $y] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc resolve {data x y} {
  lassign $data kind name pin
  switch $kind {
    net { return [dict get $::cone_nets $name] }
    gate {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "ECO: $name/$pin of the base drives no net" }
    }
    port { set net [port_net $name] }
    q { set net [[[find_inst $name] findITerm Q] getNet] }
    d { set net [source_net [[[find_inst $name] findITerm D] getNet]] }
    const {
      if {$name ne "1"} { error "ECO: a constant low input must stay on its spare's tie" }
      return [tie_high $x $y]
    }
    default { error "ECO: cannot connect to $kind $name" }
  }
  return [with_free_load $net $x $y]
}
# A constant low input stays on its tie. A constant high one takes the nearest spare tie-high net with a free load.
proc tie_high {x y} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match spare_*_high_* [$net getName]] || [load_count $net] >= 8} continue
    lassign [centre [[$net getFirstOutput] getInst]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no tie-high net with a free load" }
  return $best
}
dict for {index entry} $gate_pins {
  lassign $entry master pins
  set inst [dict get $assigned $index]
  lassign [centre $inst] x y
  foreach {pin data} $pins {
    if {[[$inst findITerm $pin] isOutputSignal] || $data eq {const 0}} continue
    attach [$inst findITerm $pin] [resolve $data $x $y]
  }
}

# Register inputs
# A changed register leaves its old next-state net, whose cone stays in place with no load.
foreach entry $registers {
  lassign $entry kind inst data
  lassign [centre $inst] x y
  if {$kind eq "new" && $data eq {const 0}} continue
  attach [$inst findITerm D] [resolve $data $x $y]
}

# Late inputs of the cut points
# Where the cones stop at an unchanged register's next value, they read the base's net there. If the gate that
# drives it takes an input from a gate that the base placed farther than copy_reach from the ready registers,
# that input makes a round trip across the die before the cone starts. A spare of the same master beside the
# driver then computes it again from the same nets, and the driver takes the copy.
set copy_reach [expr {300 * $dbu}]
set copy_masters {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1}
set cut_registers {}
foreach entry $revb_gates {
  foreach {pin data} [lindex $entry 2] {
    if {[lindex $data 0] eq "d"} { lappend cut_registers [lindex $data 1] }
  }
}
foreach entry $revb_registers {
  if {[lindex $entry 3 0] eq "d"} { lappend cut_registers [lindex $entry 3 1] }
}
foreach name [lsort -unique $cut_registers] {
  set driver [[source_net [[[find_inst $name] findITerm D] getNet]] getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  lassign [centre $driver] x y
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set far [[source_net [$iterm getNet]] getFirstOutput]
    if {$far eq "NULL"} continue
    set far [$far getInst]
    set master [[$far getMaster] getName]
    lassign [centre $far] far_x far_y
    if {$master ni $copy_masters || abs($far_x - $anchor_x) + abs($far_y - $anchor_y) <= $copy_reach} continue
    set copy [take_spare $master $x $y]
    foreach far_iterm [$far getITerms] {
      if {[$far_iterm isInputSignal]} {
        attach [$copy findITerm [[$far_iterm getMTerm] getName]] [with_free_load [source_net [$far_iterm getNet]] $x $y]
      } elseif {[$far_iterm isOutputSignal]} {
        set net [odb::dbNet_create $block revb_copy_[$far getName]]
        dict set new_nets [$net getName] $net
        [$copy findITerm [[$far_iterm getMTerm] getName]] connect $net
      }
    }
    attach $iterm $net
    lassign [centre $copy] copy_x copy_y
    puts $report [format "%-48s %-22s %-30s %8.1f" "copy of [$far getName]" $master [$copy getName] \
      [expr {(abs($copy_x - $x) + abs($copy_y - $y)) / double($dbu)}]]
    puts "ECO: [$far getName] ($master) copied into [$copy getName] for [$driver getName]/[[$iterm getMTerm] getName]"
  }
}

foreach inst $held { $inst setDoNotTouch 1 }

# Fanout of the cone's own nets
foreach net [dict values $new_nets] {
  if {[load_count $net] > 8} { error "ECO: [$net getName] has [load_count $net] loads, over the limit of 8" }
}
close $report

# Changed nets
# Every net whose pins changed loses its detailed wires and is routed again: the cone's nets, the nets it
# taps, the old next-state nets and the tie nets that let go of their spares.
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $revb_gates] gates and [llength [lmap entry $registers { expr {[lindex $entry 0] eq "new" ? 1 : [continue]} }]] flops taken from the spares, [dict size $changed] nets to route again"
global_route -end_incremental

report_ready "Rev B on the spares, on estimates"

detailed_route \
  -output_drc $build_dir/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set antennas [check_antennas]
puts "ECO: $antennas antenna violations after routing"

# ECO size
# A metal-only change adds, removes, moves, resizes and turns nothing, fill included.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_master ne [[$inst getMaster] getName]} { dict incr counts resized }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} { dict incr counts moved }
}
dict for {name data} $before {
  if {![dict exists $after $name]} { dict incr counts removed }
}
puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, fill included; [dict size $changed] nets rerouted"
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} { error "ECO: the change is not metal-only" }

# The chains are the base's, spare flops included.
file copy -force $base_dir/scan_chains.txt $build_dir/scan_chains.txt

write_db $build_dir/eco.odb
