# Scan chains stitched by placement
source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_trace.tcl

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "Stitch: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
  }
  dict lappend domains $root $inst
}

# Placement order
# We sweep the core in horizontal strips, alternating direction, and cut the sweep into equal chains.
set strip [expr {round($scan_strip_height * $dbu)}]
proc sweep {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# A chain must not end on a synchronizer's first stage, which would then drive a port as well as its second stage.
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $chain $index]]} break
  }
  if {$index < 0} { error "Stitch: a chain holds only synchronizer first stages" }
  set last [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $last]
}

set core_flops [sweep [dict get $domains clk] $strip]
set ring_flops [sweep [dict get $domains ring_clk] $strip]
set length [expr {int(ceil(double([llength $core_flops]) / $scan_core_chains))}]
# Over-long chains are still stitched so that the later stages can run. check_floorplan.tcl fails them.
if {$length > $scan_max_length} {
  puts "Stitch: [llength $core_flops] core flops need chains of $length, over the limit of $scan_max_length"
}
set chains {}
for {set index 0} {$index < $scan_core_chains} {incr index} {
  lappend chains [settle_end [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
}
lappend chains [settle_end $ring_flops]

# Connections
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "Stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set enable [port_net scan_en]
# The chain order, from scan_in to scan_out, one flop a line, for the shift simulation
set order [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    puts $order "$index [$inst getName]"
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set last $inst
  }

  # Output gate
  # The interface keeps scan_out low in functional mode, so the last flop reaches the port through an AND
  # with scan_mode. Without it the port follows an unreset data flop and is unknown after reset.
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gate_${index}_net]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm X] connect $gated
  # The gate stands at its port, so that the repair stage buffers the long net from the last flop. Placed by
  # that flop in run 13, it drove 412 fF to the port.
  set out [$block findBTerm "scan_out\[$index\]"]
  set port_box [$out getBBox]
  set core_box [$block getCoreArea]
  $gate setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core_box yMin]
  $gate setPlacementStatus PLACED
  $out disconnect
  $out connect $gated
  puts [format "Stitch: chain %d, %d flops, clock %s" $index [llength $chain] [expr {$index < $scan_core_chains ? "clk" : "ring_clk"}]]
  incr index
}
close $order

write_db $build_dir/stitch.odb
