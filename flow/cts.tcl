# Clock tree
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/dpl.odb
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
source flow/repair_cells.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Floorplan figures
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set band_n_top [um [$core yMax]]
set band_s_bottom [um [$core yMin]]
set spine_left [um [$core xMin]]
set spine_right [um [$core xMax]]
set middle_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[um [$box xMax]] < $centre_x} { set spine_left [expr {max($spine_left, [um [$box xMax]])}] }
  if {[um [$box xMin]] > $centre_x} { set spine_right [expr {min($spine_right, [um [$box xMin]])}] }
}
set band_n_y [expr {($middle_y + $band_n_top) / 2}]
set band_s_y [expr {($middle_y + $band_s_bottom) / 2}]
set spine_x [expr {($spine_left + $spine_right) / 2}]
puts [format "Clock: spine %.1f to %.1f um, branch rows at %.1f and %.1f um" $spine_left $spine_right $band_s_y $band_n_y]

# Gates across the centre row
# A gate whose registers lie both above and below the middle of the die, some of them beside the centre
# SRAM row, gets a twin for the smaller half, placed among its registers, so that neither tree crosses the row.
# In runs 13 and 14 the lane's issue gate served registers on both sides, and its tree went round the row's
# end and clocked u_cov.col_element[5] at 3.318 ns once routed.
set twins 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set north {}
  set south {}
  set beside 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[um $y] > $middle_y} { lappend north $iterm } else { lappend south $iterm }
    if {[um $x] < $spine_left || [um $x] > $spine_right} { incr beside }
  }
  # A gate on the other side of the row from all of its registers moves among them.
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  foreach {near far} [list $north $south $south $north] {
    if {[llength $near] == 0 || [llength $far] > 0 || $beside == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $near { lindex [$iterm getAvgXY] 1 }]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $near { lindex [$iterm getAvgXY] 2 }]] / [llength $near]}]
    if {[separated $gate_x $gate_y $x $y]} {
      place_at $gate [um $x] [um $y]
      puts "Clock: gate [$gate getName] moves to its registers across the centre row"
    }
  }
  if {[llength $north] == 0 || [llength $south] == 0 || $beside == 0} continue
  set moved [expr {[llength $north] < [llength $south] ? $north : $south}]
  set side [expr {[llength $north] < [llength $south] ? "north" : "south"}]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [$iterm getAvgXY] 1 }]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [$iterm getAvgXY] 2 }]] / [llength $moved]}]
  set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$side]
  foreach pin {CLK GATE SCE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block [$gated getName]_$side]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  place_at $twin [um $x] [um $y]
  puts [format "Clock: gate %s splits, %d registers north and %d south" [$gate getName] [llength $north] [llength $south]]
  incr twins
}
puts "Clock: $twins gates split across the centre row"

# SRAM clock pins
# The tree builder ignores set_clock_latency on pins, so we take the SRAM clock pins off the core net
# here and hang them on their own branch once the register tree is built.
set core_clock [port_net clk]
set sram_pins {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "Clock: [llength $sram_pins] SRAM clock pins set aside"

# Snapshot ready registers
# These registers and the spare flops of the ready cluster wait outside the tree and get leaves of their own,
# cloned from their neighbours, so that rev B's release flags are spare flops that these leaves already clock.
set ready_insts {}
foreach inst [$block getInsts] {
  if {([string match *u_snap_in.u_ready.* [$inst getName]] || [string match spare_ready_* [$inst getName]])
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend ready_insts $inst
  }
}

# The two ready flops share one next value, and one of them drives snap_ready through its port buffer.
set net [port_net snap_ready]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
  set net [[$inst findITerm A] getNet]
}
if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
  error "Clock: snap_ready is not driven by a register through buffers"
}
foreach iterm [[[[$driver getInst] findITerm D] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend ready_insts [$iterm getInst]
  }
}
# The ready registers come first and the spares after them, so that the two ready flops share a leaf.
set ready_insts [lsort -unique -command {apply {{a b} {
  set spare_a [string match spare_* [$a getName]]
  set spare_b [string match spare_* [$b getName]]
  expr {$spare_a != $spare_b ? $spare_a - $spare_b : [string compare [$a getName] [$b getName]]}
}}} $ready_insts]
if {[llength $ready_insts] == 0} {
  error "Clock: no snapshot ready registers found"
}
foreach inst $ready_insts {
  if {[[$inst findITerm CLK] getNet] ne $core_clock} {
    error "Clock: [$inst getName] is not clocked straight from clk"
  }
  [$inst findITerm CLK] disconnect
}
puts "Clock: [llength $ready_insts] snapshot ready registers set aside: [lmap inst $ready_insts { $inst getName }]"

# Trunk
# The trunk climbs the spine from the clk pin in buf_16 stages, one at each band row and one at mid-height,
# and each band row node sends a branch west and east along its band. Branch repeaters stand at the middle
# of equal segments no longer than 400 um, so the last one also covers the band's outer end.
set pin_box [[$block findBTerm clk] getBBox]
set trunk_root [add_buffer clock_trunk_root sg13g2_buf_16 [um [$pin_box xMin]] [expr {[um [$core yMin]] + 5.0}] $core_clock]
set trunk_south [add_buffer clock_trunk_south sg13g2_buf_16 $spine_x $band_s_y [output_net $trunk_root]]
set trunk_middle [add_buffer clock_trunk_middle sg13g2_buf_16 $spine_x $middle_y [output_net $trunk_south]]
set trunk_north [add_buffer clock_trunk_north sg13g2_buf_16 $spine_x $band_n_y [output_net $trunk_middle]]
set trunk_nodes [list $trunk_root $trunk_south $trunk_middle $trunk_north]

foreach {band node y} [list s $trunk_south $band_s_y n $trunk_north $band_n_y] {
  foreach {side edge} [list west [um [$core xMin]] east [um [$core xMax]]] {
    set length [expr {abs($spine_x - $edge)}]
    set count [expr {int(ceil($length / 400.0))}]
    set step [expr {($edge - $spine_x) / $count}]
    set driver $node
    for {set index 1} {$index <= $count} {incr index} {
      set x [expr {$spine_x + $step * ($index - 0.5)}]
      set driver [add_buffer clock_branch_${band}_${side}_$index sg13g2_buf_16 $x $y [output_net $driver]]
      lappend trunk_nodes $driver
    }
  }
}
puts "Clock: trunk of [llength $trunk_nodes] buffers"

# Taps
# Every trunk buffer is a tap for the sinks nearest to it. Free registers and clock gates get a tap buffer
# each, since a gated register sits a gate and a subtree deeper than a free one, and each tap is padded
# on its own once the local trees exist.
proc tap_kind {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_sdf* $cell]} { return registers }
  if {[string match sg13g2_slgcp* $cell]} { return gates }
  error "Clock: unexpected sink [[$iterm getInst] getName] ($cell) on clk"
}

# A node that an SRAM row separates from the sink both ways round is never its tap, since its tree would
# detour round the row's end. In run 17 the tree of one band S tap reached gates on both sides of the centre
# row and clocked bank_prod_data[223] at 2.816 ns once routed, 0.29 ns later than at placement.
set tap_sinks [dict create]
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $trunk_root} continue
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach node $trunk_nodes {
    lassign [centre $node] node_x node_y
    if {[separated $x $y $node_x $node_y]} continue
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $node
      set best $distance
    }
  }
  dict lappend tap_sinks [list $nearest [tap_kind $iterm]] $iterm
}

set taps {}
set local_nets {}
dict for {key sinks} $tap_sinks {
  lassign $key node kind
  lassign [centre $node] x y
  set tap [add_buffer [$node getName]_$kind sg13g2_buf_8 [um $x] [um $y] [output_net $node]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [output_net $tap]
  }
  lappend taps $tap
  lappend local_nets [[output_net $tap] getName]
}
puts "Clock: [llength $taps] taps on the trunk"

# Local trees
# The builder gets the tap nets, the gated nets and the ring clock by name. Given no list it would
# buffer the trunk again, and a gated net that is left off gets no tree at all.
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend local_nets [[port_net ring_clk] getName]

# Leaves hold at most eight sinks (the Liberty fanout limit binds clock nets too) within 100 um, with one
# level of clustering.
clock_tree_synthesis \
  -clk_nets [join $local_nets] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -sink_clustering_levels 1 \
  -distance_between_buffers 400 \
  -obstruction_aware \
  -apply_ndr none

# Stage sizes
# The builder gives every stage of the local trees a buf_16, which in run 23 took 9.8 mW of the 44.9 mW
# workload power while most of them drive one leaf of eight registers. Each leaf starts from buf_2 and each
# stage above the leaves from buf_8, and grows a size at a time until the slow-corner slew at every pin that
# it drives is within the target. With every stage free to start at buf_2, the gated trees of band N came
# 0.23 ns later and their latest register reached 2.875 ns. Dummy loads (no output) keep their size.
set stage_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set stage_slew 0.20
set stages {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
  }
  lappend stages $inst
  $inst swapMaster [master [lindex $stage_sizes [expr {$leaf ? 0 : 2}]]]
}

# A clock gate has one drive strength, and a buf_16 on its output slowed the gate by 0.1 ns, so that the
# snapshot slot registers behind it came latest of all at 2.746 ns. A stage that a gate drives stops at buf_8.
proc largest_stage {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
    return 2
  }
  return [expr {[llength $::stage_sizes] - 1}]
}
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set grown 0
  foreach inst $stages {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch -exact $stage_sizes [[$inst getMaster] getName]]
    if {$worst > $stage_slew && $size < [largest_stage $inst]} {
      $inst swapMaster [master [lindex $stage_sizes [expr {$size + 1}]]]
      incr grown
    }
  }
  puts "Clock: stage sizing round $round grew $grown of [llength $stages] stages"
  if {$grown == 0} break
}
set counts [dict create]
foreach inst $stages {
  dict incr counts [[$inst getMaster] getName]
}
puts "Clock: stage sizes $counts"

# Leaf buffers drive register clock pins only.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0} { lappend leaves $inst }
  }
  return $leaves
}

proc register_latencies {} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set times $inst [get_property $pin arrival_max_rise]
  }
  return $times
}

# Fanout split
# With one clustering level the builder hangs up to 16 clusters on a root, and up to 32 on the compact
# derivative's larger gated nets. Each such driver gets twins of the same size on its own input net, which
# take the eastern groups of at most eight sinks, so every group keeps the root's arrival.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $sinks] <= 8} continue
  set clock_sinks [lmap iterm $sinks { expr {[[$iterm getMTerm] getName] eq "CLK" || [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
  if {[llength $clock_sinks] < [llength $sinks]} continue
  set inst [$driver getInst]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [$iterm getAvgXY] 1] $iterm }]]
  set groups [expr {([llength $sinks] + 7) / 8}]
  lassign [centre $inst] x y
  for {set group 1} {$group < $groups} {incr group} {
    set suffix [expr {$group == 1 ? "_twin" : "_twin$group"}]
    set twin [add_buffer [$inst getName]$suffix [[$inst getMaster] getName] [um $x] [um $y] [[$inst findITerm A] getNet]]
    set first [expr {$group * [llength $sinks] / $groups}]
    set last [expr {($group + 1) * [llength $sinks] / $groups - 1}]
    foreach item [lrange $keyed $first $last] {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect [output_net $twin]
    }
  }
  incr split
}
puts "Clock: $split roots over eight sinks split in groups of eight"

# Sinks across an SRAM row
# The builder clusters sinks by straight distance, and Metal5, the only layer over an SRAM, runs across
# it, so a clock net whose driver and sink lie on opposite sides of a row detours round the row's end.
# In run 12 one such leaf clocked u_cov.col_element[5] at 3.245 ns with a 526 ps slew. Each sink that
# an SRAM separates from its driver both ways round moves to a copy of the driver on the driver's own
# input, placed among those sinks.

set across 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set blocked {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {[separated $x $y $driver_x $driver_y]} { lappend blocked $iterm }
  }
  if {[llength $blocked] == 0} continue
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $blocked { lindex [$iterm getAvgXY] 1 }]] / [llength $blocked]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $blocked { lindex [$iterm getAvgXY] 2 }]] / [llength $blocked]}]

  # A driver whose sinks all lie across moves among them, so that no stage is added.
  set sinks [lmap iterm [$net getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]
  if {[llength $blocked] == [llength $sinks]} {
    place_at [$driver getInst] [um $x] [um $y]
    incr across
    continue
  }

  # Where the parent has no free fanout, the copy hangs on the driver's output and only its one input crosses.
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    set parent $net
  }
  set copy [add_buffer [[$driver getInst] getName]_across [[[$driver getInst] getMaster] getName] [um $x] [um $y] $parent]
  foreach iterm $blocked {
    $iterm disconnect
    $iterm connect [output_net $copy]
  }
  incr across
}
puts "Clock: $across drivers moved or copied across an SRAM row"

# Ready leaves
# Each ready register joins a new leaf of six sinks at most. The leaf copies the nearest leaf buffer
# whose parent net still has a free fanout, so its arrival matches the registers around it.

# A leaf that a clock gate feeds would clock the ready registers late, so models come from the free tree only.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves [lmap leaf [leaf_buffers] { expr {[reaches_port [[$leaf findITerm A] getNet] clk] ? $leaf : [continue]} }]
set group_count [expr {int(ceil([llength $ready_insts] / 6.0))}]
set group_size [expr {int(ceil(double([llength $ready_insts]) / $group_count))}]
set remaining $ready_insts
set group_index 0
while {[llength $remaining] > 0} {
  set group [lrange $remaining 0 [expr {$group_size - 1}]]
  set remaining [lrange $remaining $group_size end]
  set x 0
  set y 0
  foreach inst $group {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set ranked {}
  foreach leaf $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} continue
    lassign [centre $leaf] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  if {[llength $ranked] == 0} {
    error "Clock: no leaf with a free parent fanout for the ready registers"
  }
  set model [lindex [lsort -integer -index 0 $ranked] 0 1]
  set parent [[$model findITerm A] getNet]
  # Rev B's release flags on the ready leaves' spare flops start to toggle, so a ready leaf is at least a buf_4.
  set cell [[$model getMaster] getName]
  if {[lsearch -exact $stage_sizes $cell] < 1} { set cell [lindex $stage_sizes 1] }
  set leaf [add_buffer clock_ready_leaf_$group_index $cell [um $x] [um $y] $parent]
  foreach inst $group {
    [$inst findITerm CLK] connect [output_net $leaf]
  }
  puts "Clock: ready leaf [$leaf getName] from [$parent getName] like [$model getName], [llength $group] sinks"
  incr group_index
}

# SRAM branch
# A branch of its own runs up the spine and out along each band to a buffer at every SRAM's clock pins.
# We then pad its root until the SRAMs see the clock about 0.5 ns ahead of the mean register at the slow corner,
# which takes that much off their input hold and gives it to the read path.
set root_x [um [$pin_box xMin]]
set root_y [expr {[um [$core yMin]] + 5.0}]
set sram_root [add_buffer clock_sram_root sg13g2_buf_16 $root_x $root_y $core_clock]
set sram_middle [add_buffer clock_sram_spine sg13g2_buf_16 $spine_x $middle_y [output_net $sram_root]]
set sram_north [add_buffer clock_sram_north sg13g2_buf_16 $spine_x $band_n_y [output_net $sram_middle]]
set sram_south [add_buffer clock_sram_south sg13g2_buf_16 $spine_x $band_s_y [output_net $sram_middle]]

set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [$iterm getInst] $iterm
}
dict for {macro pins} $sram_groups {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set macro_box [$macro getBBox]
  set inward [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2.0 ? -1 : 1}]
  set leaf_y [expr {[um $y] + $inward * ($macro_halo + 5.0)}]
  set branch [expr {abs($leaf_y - $band_n_y) < abs($leaf_y - $band_s_y) ? $sram_north : $sram_south}]
  set name clock_sram_[string map {. _ / _ \\ {} [ {} ] {}} [$macro getName]]
  set leaf [add_buffer $name sg13g2_buf_8 [um $x] $leaf_y [output_net $branch]]
  foreach iterm $pins {
    $iterm connect [output_net $leaf]
  }
}

set_placement_padding -global -left $::detail_padding -right $::detail_padding
detailed_placement {*}$::legal_displacement
set_placement_padding -global -left 0 -right 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap and gate balance
# Taps near the spine, and free registers, see the clock earlier than the far gated registers, and a small
# gated net sees it earlier than a large one. We first pad each tap, between its trunk buffer and its tap
# buffer, and then each clock gate, at its clock pin, until the mean arrival of its registers is within
# 0.1 ns of the latest tap's. No pad takes a unit's latest register past the cap, since in run 14 the padding
# put 172 registers of wide gated trees, such as u_norm's main gate, over the 2.7 ns insertion limit.
set insertion_cap 2.55

# The balance target is the latest tap's mean, but no higher than the ceiling. In run 17 it was 2.572 ns, and
# the accumulator file, padded for useful skew on top of it, went from 2.592 ns at placement to 2.728 ns once
# routed, so we balance lower and leave the latest tap a little late.
set balance_ceiling 2.50
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $cell]} {
        lappend found $inst
      } elseif {[string match sg13g2_slgcp* $cell]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc unit_means {units} {
  set times [register_latencies]
  set means [dict create]
  dict for {iterm registers} $units {
    set arrivals [lmap inst $registers { dict get $times $inst }]
    if {[llength $arrivals] == 0} continue
    dict set means $iterm [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $means
}

# Pad cells, with their slow-corner delay into a single clock pin
# A pad that already stands alone in front of the pin grows to a larger cell where one fits, so a pin
# takes a second pad only when no single cell covers the whole delay.
set pad_delays [dict create sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.14]

proc pad_cell {delay} {
  dict for {cell nominal} $::pad_delays {
    if {$nominal <= $delay + 0.03} { return $cell }
  }
  return sg13g2_buf_2
}

proc pad_pin {iterm delay} {
  set input [$iterm getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match clock_pad_* [[$driver getInst] getName]] && [llength [$input getITerms]] == 2} {
    set pad [$driver getInst]
    set previous [dict get $::pad_delays [[$pad getMaster] getName]]
    set cell [pad_cell [expr {$previous + $delay}]]
    if {[dict get $::pad_delays $cell] > $previous} {
      $pad swapMaster [master $cell]
      return
    }
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  set pad [add_buffer clock_pad_$::pads_placed [pad_cell $delay] [um $x] [um $y] $input]
  $iterm connect [output_net $pad]
  incr ::pads_placed
}

proc balance {label units target} {
  for {set round 0} {$round < 6} {incr round} {
    set means [unit_means $units]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap figures [dict values $means] { lindex $figures 0 }]]
      set target [expr {min($target, $::balance_ceiling)}]
    }
    set padded 0
    dict for {iterm figures} $means {
      set deficit [expr {min($target - [lindex $figures 0], $::insertion_cap - [lindex $figures 2])}]
      if {$deficit < 0.1} continue
      pad_pin $iterm $deficit
      incr padded
    }
    estimate_parasitics -placement
    set times [dict values [register_latencies]]
    puts [format "Clock: %s round %d padded %d to %.3f ns, registers %.3f to %.3f ns" \
      $label $round $padded $target [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {$padded == 0} break
  }
  return $target
}

set pads_placed 0
set tap_units [dict create]
foreach tap $taps {
  dict set tap_units [$tap findITerm A] [registers_below [output_net $tap]]
}
dict for {iterm figures} [unit_means $tap_units] {
  puts [format "Clock: tap %s, %d registers, %.3f to %.3f ns, mean %.3f" \
    [[$iterm getInst] getName] [lindex $figures 3] [lindex $figures 1] [lindex $figures 2] [lindex $figures 0]]
}
set target [balance taps $tap_units ""]

set gate_units [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict set gate_units [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]
  }
}
balance gates $gate_units $target
puts "Clock: $pads_placed pads on taps and gates"

# Useful skew
# After balancing, the accumulator file and the vector registers capture the worst setup paths, and the
# builder's own tree helps them only when its skew happens to fall the right way. So a gate whose registers
# capture failing paths but launch with 0.3 ns more room gets 0.14 ns more padding a round. Only gates whose
# latest register is at 2.45 ns or earlier take one, which keeps every register under about 2.6 ns.
proc worst_slack {registers pin_name} {
  set worst 1e9
  foreach inst $registers {
    set slack [get_property [get_pins [$inst getName]/$pin_name] slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

for {set round 0} {$round < 3} {incr round} {
  set times [register_latencies]
  set skewed 0
  dict for {iterm registers} $gate_units {
    if {[llength $registers] == 0} continue
    set latest [tcl::mathfunc::max {*}[lmap inst $registers { dict get $times $inst }]]
    if {$latest > 2.45} continue
    set capture [worst_slack $registers D]
    if {$capture >= 0} continue
    if {[worst_slack $registers Q] - $capture < 0.3} continue
    pad_pin $iterm 0.14
    incr skewed
  }
  estimate_parasitics -placement
  set times [dict values [register_latencies]]
  puts [format "Clock: skew round %d padded %d gates, registers %.3f to %.3f ns" \
    $round $skewed [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {$skewed == 0} break
}
puts "Clock: $pads_placed pads on taps and gates after the skew"

# Late leaves
# A few leaves come out a stage later than the rest once the tree is legalized, mostly bank port registers
# strung along a bank's edge. Each leaf whose registers see the clock after 2.6 ns at the slow corner moves
# one level up its tree, onto a net that a buffer drives and that has room. A round that makes the latest
# register later is taken back.
proc latest_of {leaf times} {
  set latest 0.0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[dict exists $times [$iterm getInst]]} { set latest [expr {max($latest, [dict get $times [$iterm getInst]])}] }
  }
  return $latest
}

for {set round 0} {$round < 3} {incr round} {
  set times [register_latencies]
  set before [tcl::mathfunc::max {*}[dict values $times]]
  set moves {}
  foreach leaf [leaf_buffers] {
    if {[latest_of $leaf $times] <= 2.6} continue
    set from [[$leaf findITerm A] getNet]
    set driver [$from getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set target [[[$driver getInst] findITerm A] getNet]
    set above [$target getFirstOutput]
    if {$above eq "NULL" || ![string match sg13g2_buf* [[[$above getInst] getMaster] getName]]} continue
    if {[llength [$target getITerms]] > 8} continue
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $target
    lappend moves $leaf $from
  }
  estimate_parasitics -placement
  set after [tcl::mathfunc::max {*}[dict values [register_latencies]]]
  puts [format "Clock: round %d moved %d late leaves up a level, latest register %.3f to %.3f ns" \
    $round [expr {[llength $moves] / 2}] $before $after]
  if {$after >= $before} {
    foreach {leaf from} $moves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $from
    }
    estimate_parasitics -placement
    break
  }
}

# Ready leaves, useful skew
# Rev B's release logic is made from strength-1 spares, and in run 26 its path into the ready flops missed setup
# by 0.057 ns, while every path that the ready flops launch had 1.4 ns or more to spare. Those flops saw the
# clock about 0.08 ns before the mean of the port registers. So each ready leaf takes a pad of about 0.14 ns,
# which keeps the ready flops well inside the 0.3 ns that the port registers may stand from the mean.
foreach leaf [lmap inst [$block getInsts] { expr {[string match clock_ready_leaf_* [$inst getName]] ? $inst : [continue]} }] {
  pad_pin [$leaf findITerm A] 0.14
  puts "Clock: ready leaf [$leaf getName] padded for useful skew"
}
estimate_parasitics -placement

proc sram_latency {} {
  set times {}
  foreach iterm $::sram_pins {
    lappend times [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set sram_lead 0.5
set pads 0
while 1 {
  set times [dict values [register_latencies]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [sram_latency] sram_early sram_late
  set lead [expr {$mean - ($sram_early + $sram_late) / 2}]
  puts [format "Clock: registers %.3f to %.3f ns, mean %.3f, SRAMs %.3f to %.3f, lead %.3f ns" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $sram_early $sram_late $lead]
  if {$lead < $sram_lead + 0.1 || $pads >= 20} break
  set cell [expr {$lead > $sram_lead + 1.0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
  set next [lindex [lsearch -all -inline -not [lmap iterm [[output_net $sram_root] getITerms] { $iterm getInst }] $sram_root] 0]
  [$next findITerm A] disconnect
  set pad [add_buffer clock_sram_pad_$pads $cell $root_x [expr {$root_y + 10.0}] [output_net $sram_root]]
  [$next findITerm A] connect [output_net $pad]
  incr pads
  estimate_parasitics -placement
}
if {$lead < $sram_lead - 0.15} {
  puts [format "Clock: the SRAM branch leads by only %.3f ns" $lead]
}

set_placement_padding -global -left $::detail_padding -right $::detail_padding
detailed_placement {*}$::legal_displacement
set_placement_padding -global -left 0 -right 0

check_placement -verbose
write_db $build_dir/tree.odb
