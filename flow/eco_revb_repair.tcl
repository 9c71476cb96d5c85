# Rev B hold repair on its own extraction, with spares only
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/eco.odb
read_timing constraints/ebtrack_func.sdc $build_dir/eco.spef
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
proc free_spare {master x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B} && ![is_tie_net [$iterm getNet]]} { set tied 0 }
    }
    if {!$tied} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
# A used spare keeps its hold, which is lifted while one of its pins moves.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}
proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

global_route -start_incremental
set changed [dict create]

# Hold
# A register input that misses hold at the fast corner gets a spare delay cell in front of it, or a spare
# buffer once the delay cells are used up.
set delayed 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { error "Repair: hold missed at the port [get_full_name $pin]" }
  set iterm [db_iterm $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [centre $inst] x y
  set spare [free_spare sg13g2_dlygate4sd3_1 $x $y]
  if {$spare eq ""} { set spare [free_spare sg13g2_buf_2 $x $y] }
  if {$spare eq ""} { error "Repair: no spare delay cell or buffer left for [get_full_name $pin]" }
  $spare setDoNotTouch 0
  set tie [[$spare findITerm A] getNet]
  set delayed_net [odb::dbNet_create $block revb_hold_[$spare getName]]
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $net
  [$spare findITerm X] connect $delayed_net
  rewire $iterm $delayed_net
  $spare setDoNotTouch 1
  foreach touched [list $tie $net $delayed_net] { dict set changed [$touched getName] $touched }
  puts [format "Repair: %s misses hold by %.3f ns, %s in front of it" [get_full_name $pin] [expr {-[get_property $path slack]}] [$spare getName]]
  incr delayed
}

# Limits
# Slew and capacitance misses are reported only. A spare buffer could split such a net, but none has come up.
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$delayed > 0} {
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/final_drc.rpt -droute_end_iter 64 -verbose 1
  puts "Repair: [check_antennas] antenna violations after routing"
}
puts "Repair: $delayed hold fixes, [dict size $changed] nets rerouted"

set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] ||
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $before]} { error "Repair: the change is not metal-only" }

write_db $build_dir/final.odb
write_def $build_dir/final.def
