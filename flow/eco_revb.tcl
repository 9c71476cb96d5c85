# Rev B ECO on the base's routed database
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
set base_dir build/ebtrack
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
source flow/repair_cells.tcl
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

read_corner_spefs $base_dir/eco2.spef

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

global_route -start_incremental

# Cones from the rev B netlist
source $build_dir/cones.tcl

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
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
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the base" }
  return $inst
}

set new_nets [dict create]
set new_insts [dict create]
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "ECO: net $name exists already" }
  dict set ::new_nets $name $net
  return $net
}
proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "ECO: instance $name exists already" }
  dict set ::new_insts $name $inst
  return $inst
}

# Registers get the scan twin of their synthesized master, as the base's scan insertion did.
set cone_nets [dict create]
set cut_nets [dict create]
set registers {}
foreach entry $revb_registers {
  lassign $entry kind name master data
  if {$kind eq "new"} {
    set inst [new_inst [string map {sg13g2_df sg13g2_sdf} $master] $name]
    [$inst findITerm Q] connect [new_net [regsub {\$_DFF.*$} $name ""]]
  } else {
    set inst [find_inst $name]
  }
  lappend registers [list $kind $inst $data]
}
foreach entry $revb_gates {
  lassign $entry index master pins
  set inst [new_inst $master revb_cell_$index]
  foreach {pin data} $pins {
    if {[lindex $data 0] eq "net" && [[$inst findITerm $pin] isOutputSignal]} {
      set net [new_net revb_net_[lindex $data 1]]
      dict set cone_nets [lindex $data 1] $net
      [$inst findITerm $pin] connect $net
    }
  }
}
# A reused gate of the base that already drives the kit's fanout limit of 8 gets a copy for the new loads,
# since the electrical repair cannot buffer a net whose other loads it may not touch.
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]]
}
set copies [dict create]
proc copy_output {inst pin} {
  set name [$inst getName]
  if {![dict exists $::copies $name]} {
    set index [dict size $::copies]
    set copy [new_inst [[$inst getMaster] getName] revb_copy_$index]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
      # An input taken from a full net moves up its buffer tree to the first net with a free load.
      while {[load_count $net] >= 8 && [set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[load_count $net] >= 8} { error "ECO: no free load for the copy of $name at [$net getName]" }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      dict set ::cut_nets [$net getName] $net
    }
    set net [new_net revb_copy_${index}_net]
    [$copy findITerm $pin] connect $net
    dict set ::copies $name $net
    puts "ECO: revb_copy_$index copies $name, whose output has its 8 loads"
  }
  return [dict get $::copies $name]
}
proc resolve {data} {
  lassign $data kind name pin
  switch $kind {
    net { return [dict get $::cone_nets $name] }
    gate {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "ECO: $name/$pin of the base drives no net" }
      if {[load_count $net] >= 8} { return [copy_output [find_inst $name] $pin] }
    }
    port { set net [port_net $name] }
    q { set net [[[find_inst $name] findITerm Q] getNet] }
    d { set net [source_net [[[find_inst $name] findITerm D] getNet]] }
    default { error "ECO: cannot connect to $kind $name" }
  }
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] > 0} {
    set net [port_net [[lindex [$net getBTerms] 0] getName]]
  }
  dict set ::cut_nets [$net getName] $net
  return $net
}
foreach entry $revb_gates {
  lassign $entry index master pins
  set inst [dict get $new_insts revb_cell_$index]
  foreach {pin data} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} continue
    [$inst findITerm $pin] connect [resolve $data]
  }
}

# Register inputs
# A changed register leaves its old next-state net, whose cone is swept below.
set dead_nets {}
foreach entry $registers {
  lassign $entry kind inst data
  set iterm [$inst findITerm D]
  if {$kind eq "changed"} {
    lappend dead_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [resolve $data]
}

# Clock, reset and scan of the new registers
# Each joins the nearest ready leaf with a free sink, and the nearest reset and scan-enable nets of the ready
# registers' own trees with a free fanout. Where every net of a tree has its 8 loads, as the scan enable's
# have, the new registers get a branch of their own, since the electrical repair cannot split a net whose
# other loads it may not touch.
set max_fanout 8
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fanout {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}
set anchor [find_inst {u_snap_in.u_ready.rows_issued\[4\]$_DFF_PN0_}]
lassign [centre $anchor] anchor_x anchor_y
proc nearest {nets free} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {$free && [fanout $net] >= $::max_fanout} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] x y
    set distance [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A new branch of a tree, a copy of the nearest leaf's buffer, hangs from the closest net above that leaf with
# a free fanout.
proc new_branch {nets name} {
  set leaf [[nearest $nets 0] getFirstOutput]
  set net [[[$leaf getInst] findITerm A] getNet]
  while {[fanout $net] >= $::max_fanout} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { error "ECO: no free fanout above [[$leaf getInst] getName]" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [new_inst [[[$leaf getInst] getMaster] getName] $name]
  [$buffer findITerm A] connect $net
  dict set ::cut_nets [$net getName] $net
  set branch [new_net ${name}_net]
  [$buffer findITerm X] connect $branch
  puts "ECO: $name from [$net getName], like [[$leaf getInst] getName]"
  return $branch
}

proc nearest_free {nets name} {
  set net [nearest $nets 1]
  if {$net eq ""} {
    if {![dict exists $::new_nets ${name}_net]} { new_branch $nets $name }
    set net [dict get $::new_nets ${name}_net]
  }
  return $net
}
proc tree_nets {pin root} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [source_net $net] eq $root} { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}
set leaves [lmap name {clock_ready_leaf_0 clock_ready_leaf_1} { [[find_inst $name] findITerm X] getNet }]
set reset_nets [tree_nets RESET_B [source_net [[$anchor findITerm RESET_B] getNet]]]
set enable_nets [tree_nets SCE [source_net [[$anchor findITerm SCE] getNet]]]
puts "ECO: [llength $reset_nets] reset and [llength $enable_nets] scan-enable nets in the ready registers' trees"

# Scan order
# The new registers follow the last ready register of chain 7, and the chain list is copied with them.
set chain_file [open $base_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain_anchor [lsearch -exact $chain_lines "7 [$anchor getName]"]
if {$chain_anchor < 0} { error "ECO: [$anchor getName] is not in chain 7" }
set next_name [lindex [split [lindex $chain_lines [expr {$chain_anchor + 1}]] " "] 1]
set next [find_inst $next_name]
set scan_net [[$next findITerm SCD] getNet]
[$next findITerm SCD] disconnect
set added_lines {}
foreach entry $registers {
  lassign $entry kind inst data
  if {$kind ne "new"} continue
  set leaf [nearest $leaves 1]
  if {$leaf eq ""} { error "ECO: both ready leaves are full" }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm RESET_B] connect [nearest_free $reset_nets revb_reset_branch]
  [$inst findITerm SCE] connect [nearest_free $enable_nets revb_scan_enable_branch]
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
  lappend added_lines "7 [$inst getName]"
}
[$next findITerm SCD] connect $scan_net
set chain_lines [linsert $chain_lines [expr {$chain_anchor + 1}] {*}$added_lines]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file
puts "ECO: [llength $added_lines] registers join chain 7 after [$anchor getName], before $next_name"

# Sweep
# Gates left without a load, and their antenna diodes, are removed back from the changed registers' old inputs.
set removed 0
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $loads] > 0} continue
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} continue
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend dead_nets {*}$inputs
}
puts "ECO: [dict size $new_insts] cells from the rev B cones, $removed cells swept"

# Placement of the new cells
# Each new cell starts at the mean of the cells it connects to: every cell of a new net, and only the driver of
# an existing one, since those nets reach far. Scan, reset and scan-enable pins don't count. A few rounds let
# the cone settle between its ends. Every cell is then held within 40 um of the registers that it feeds: the
# ready registers for the ready cone, and the read data register for the ID change.
proc reached_registers {inst} {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  set reached {}
  while {[llength $front] > 0} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$other getName]]} continue
        dict set seen [$other getName] 1
        if {[dict exists $::new_insts [$other getName]]} {
          lappend front $other
        } elseif {![string match sg13g2_antenna* [[$other getMaster] getName]]} {
          lappend reached $other
        }
      }
    }
  }
  return $reached
}
proc window_around {boxes} {
  set margin [expr {40 * [$::block getDbUnitsPerMicron]}]
  return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
               [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
}
proc is_ready_register {name} {
  return [expr {[string match u_snap_in.u_ready.* $name] || [string match *ready\$_DFF* $name]}]
}
set ready_window [window_around [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] && [is_ready_register [$inst getName]] ? [$inst getBBox] : [continue]}
}]]
set window [dict create]
set location [dict create]
dict for {name inst} $new_insts {
  set reached [reached_registers $inst]
  if {[llength $reached] == 0} { error "ECO: $name feeds no existing cell" }
  if {[llength [lmap other $reached { expr {[is_ready_register [$other getName]] ? 1 : [continue]} }]] > 0} {
    dict set window $name $ready_window
    dict set location $name [list $anchor_x $anchor_y]
  } else {
    lassign [window_around [lmap other $reached { $other getBBox }]] x0 y0 x1 y1
    dict set window $name [list $x0 $y0 $x1 $y1]
    dict set location $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
set windows [lsort -unique [dict values $window]]
for {set round 0} {$round < 40} {incr round} {
  dict for {name inst} $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
      if {[dict exists $new_nets [$net getName]]} {
        set others [lmap other [$net getITerms] { expr {[$other getInst] ne $inst ? [$other getInst] : [continue]} }]
      } else {
        set driver [$net getFirstOutput]
        set others [expr {$driver ne "NULL" && [$driver getInst] ne $inst ? [list [$driver getInst]] : {}}]
      }
      foreach other $others {
        if {[dict exists $location [$other getName]]} {
          lappend points [dict get $location [$other getName]]
        } else {
          lappend points [centre $other]
        }
      }
    }
    if {[llength $points] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set location $name [list $x $y]
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $location $name] x y
  lassign [dict get $window $name] x0 y0 x1 y1
  $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
  $inst setPlacementStatus PLACED
}
foreach box $windows {
  lassign $box x0 y0 x1 y1
  set count [llength [lmap name [dict keys $window] { expr {[dict get $window $name] eq $box ? 1 : [continue]} }]]
  puts "ECO: $count new cells placed within [format %.1f [expr {($x1 - $x0) / 1000.0}]] x\
    [format %.1f [expr {($y1 - $y0) / 1000.0}]] um at ([format %.1f [expr {$x0 / 1000.0}]], [format %.1f [expr {$y0 / 1000.0}]])"
}

report_ready "Rev B netlist on the base placement, before repair"

# Repair of the change alone
# Only the new cells, the nets they touch and the drivers of those nets may be repaired, so the rest of the
# base, with its known electrical misses, is left as signed off.
set touchable [dict create]
dict for {name inst} $new_insts {
  dict set touchable $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[$driver getInst] isBlock]} { dict set touchable [[$driver getInst] getName] 1 }
    # Loads of the new cells may take a hold buffer in front of them, as the flop after the flags in the
    # scan chain did on run 20's database (RSZ-3009 while it was held).
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} { dict set touchable [[$load getInst] getName] 1 }
      }
    }
  }
}
set touchable_nets [dict create]
foreach net [concat [dict values $new_nets] [dict values $cut_nets]] {
  dict set touchable_nets [$net getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $touchable [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touchable_nets [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
repair_hold -hold_margin 0.03 -max_buffer_percent 1
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Legalization
# Fill gives way within a few rows of each new or resized cell, and every unchanged cell is locked, so only
# those move.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
# Fill within 10 um across and 6 um up or down of each cell's centre is taken out. Boxes are sorted into
# 50 um buckets, since the block holds some hundred thousand fill cells.
proc remove_fill_around {insts} {
  set units [$::block getDbUnitsPerMicron]
  set margin_x [expr {10 * $units}]
  set margin_y [expr {6 * $units}]
  set bucket [expr {50 * $units}]
  set buckets [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    set box [list [expr {$x - $margin_x}] [expr {$y - $margin_y}] [expr {$x + $margin_x}] [expr {$y + $margin_y}]]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend buckets "$bx $by" $box
      }
    }
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set areas {}
    foreach bx [lsort -unique [list [expr {[$box xMin] / $bucket}] [expr {[$box xMax] / $bucket}]]] {
      foreach by [lsort -unique [list [expr {[$box yMin] / $bucket}] [expr {[$box yMax] / $bucket}]]] {
        if {[dict exists $buckets "$bx $by"]} { lappend areas {*}[dict get $buckets "$bx $by"] }
      }
    }
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
set fill_removed [remove_fill_around $changed_insts]
set region_x0 [tcl::mathfunc::min {*}[lmap inst $changed_insts { [$inst getBBox] xMin }]]
set region_y0 [tcl::mathfunc::min {*}[lmap inst $changed_insts { [$inst getBBox] yMin }]]
set region_x1 [tcl::mathfunc::max {*}[lmap inst $changed_insts { [$inst getBBox] xMax }]]
set region_y1 [tcl::mathfunc::max {*}[lmap inst $changed_insts { [$inst getBBox] yMax }]]
puts "ECO: [llength $changed_insts] new or resized cells, $fill_removed fill cells taken out around them, within\
  [format %.1f [expr {($region_x1 - $region_x0) / 1000.0}]] x [format %.1f [expr {($region_y1 - $region_y0) / 1000.0}]] um"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed nets
# Each net on a new, resized or moved cell, and each net whose pins changed, loses its detailed wires and is
# routed again.
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental
global_connect
check_placement -verbose

report_ready "Rev B after repair and legalization, on estimates"

proc route {} {
  detailed_route \
    -output_drc $::build_dir/final_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route

# Antennas on the rerouted nets
# A diode needs a free site beside its pin, so fill first gives way round every cell of the rerouted nets.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  set net_insts [dict create]
  foreach net [dict values $changed] {
    foreach iterm [$net getITerms] { dict set net_insts [[$iterm getInst] getName] [$iterm getInst] }
  }
  puts "ECO: [remove_fill_around [dict values $net_insts]] fill cells taken out for diodes"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  route
}
check_antennas

# Fill and supply connections
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ECO size
# Fill is counted apart, since it only stands in the free sites.
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set fill [string match sg13g2_fill* $master]
  dict set after $name 1
  if {![dict exists $before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne $master} { dict incr counts [expr {$fill ? "fill_added" : "resized"}] }
  if {$old_location ne [$inst getLocation] && !$fill} { dict incr counts moved }
}
dict for {name data} $before {
  if {![dict exists $after $name]} {
    dict incr counts [expr {[string match sg13g2_fill* [lindex $data 0]] ? "fill_removed" : "removed"}]
  }
}
puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved;\
  fill [dict get $counts fill_added] added or changed, [dict get $counts fill_removed] removed"

report_design_area
write_db $build_dir/eco.odb
