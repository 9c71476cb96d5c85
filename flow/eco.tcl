# Timing ECO on the routed database, with extracted parasitics
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
# Each round starts from the last routed database and its extraction.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build_dir/$eco_from.odb
read_timing constraints/ebtrack_func.sdc $build_dir/$eco_from.spef
source flow/rc.tcl
source flow/repair_cells.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Crossing bounds and test controls as in the clock-tree repair
unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]
unset_case_analysis [get_ports scan_en]

# Scan inputs in shift mode
# The functional constraints give scan_in no hold check, and shift mode times it from the mean clock arrival,
# where run 10 missed hold into u_norm.root[26] by 0.050 ns at the fast corner. So the hold repair sees that check.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_in[8]}]

proc report_corners {title} {
  puts "\n==== $title"
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -digits 3 -format end
    report_checks -path_delay min -corner $corner -digits 3 -format end
  }
  report_tns -digits 3
}
report_corners "Routed timing before the ECO"

# Snapshot of the placement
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

# Incremental global route, which follows every change from here
global_route -start_incremental

# Slow stages on failing paths
# A net that the repair changes is timed with wire load models until it is extracted again, so setup repair
# judges a weak stage that drives a long wire too kindly. In run 19 an sg13g2_xnor2_1 drove 69 fF into
# u_norm.combine_y[40] at 0.91 ns of slew, which cost 0.53 ns of setup time there, and two rounds of pin
# swaps left the path at -0.056 ns once extracted. So on the extracted parasitics, each stage of a path
# within the margin whose output slew is over 0.6 ns takes a larger cell, or a buffer where there is none.
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} { return "" }
  foreach step {2 4 8 16} {
    if {$step <= $size || ($kind eq "sg13g2_buf" && $step < 4)} continue
    set found [[ord::get_db] findMaster ${kind}_$step]
    if {$found ne "NULL"} { return $found }
  }
  return ""
}
set slow_stages [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.15 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.6} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [dict exists $slow_stages [$inst getName]]} continue
    set larger [larger_master [$inst getMaster]]
    if {$larger ne ""} {
      $inst swapMaster $larger
    } else {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      buffer_loads $net $iterm [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : $load} }] slow_stage_buffer
    }
    dict set slow_stages [$inst getName] 1
  }
}
puts "ECO: [dict size $slow_stages] slow stages on paths within 0.15 ns took a larger cell or a buffer"

# Repair
# Long nets that placement underestimated miss their slew and capacitance limits once routed, so the
# electrical repair comes first. Only cells that the repair adds or resizes may move, so every other cell
# is locked while we legalize.
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10

# Drivers still over their limits
# repair_design estimates the nets it works on with wire load models here (EST-0027), and in run 15 it left
# 36 drivers over 300 fF, most of them strength 1 buffers from placement. So each driver that the extracted
# parasitics still show over a slew or capacitance limit takes the next larger cell of its kind. A driver
# that comes in one size only, such as sg13g2_o21ai_1 in run 19, gets a buffer at its output instead.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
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
  if {$larger eq ""} {
    set loads [lmap load [[$iterm getNet] getITerms] { expr {$load eq $driver ? [continue] : $load} }]
    buffer_loads [$iterm getNet] $driver $loads limit_buffer
    dict set resized [[$driver getInst] getName] sg13g2_buf_8
    continue
  }
  [$driver getInst] swapMaster $larger
  dict set resized [[$driver getInst] getName] [$larger getName]
}
puts "ECO: [dict size $resized] drivers over their limits took a larger cell or a buffer"
# The new and rerouted nets are estimated until they are extracted. In run 19 the second round repaired
# to +0.055 ns on those estimates and read -0.018 ns once extracted, so each round repairs to a margin.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -setup_margin 0.15 -max_passes 2000
repair_hold -hold_margin 0.03 -max_buffer_percent 2
buffer_row_crossings ECO
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement {*}$::legal_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Changed nets
# Each net on a new, resized or moved cell, and each net whose pins changed, as by a pin swap, loses its
# detailed wires and is routed again.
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
global_route -end_incremental
global_connect
check_placement -verbose

set_thread_count 8
proc route {} {
  detailed_route \
    -output_drc $::build_dir/${::eco_to}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
route

# Antennas on the rerouted nets
# In run 10 the ECO's rerouted nets left 26 antenna violations, so the same rounds as after routing follow.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  route
}
check_antennas
write_db $build_dir/$eco_to.odb
