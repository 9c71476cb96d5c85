# Electrical repair on the placed netlist
source flow/settings.tcl
source flow/libraries.tcl
source flow/checks.tcl
read_db $build_dir/stitch.odb
read_constraints constraints/ebtrack_func.sdc
source flow/rc.tcl
source flow/repair_cells.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, so we give every load its own next to it.
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# Shared ties
# At one a load the 8,126 ties take 59,000 um2, which the compact derivative's rows cannot spare, and
# repair_tie_fanout's -max_fanout still gave one a load. With tie_fanout set, the loads in each 20 um
# square share one tie, at most tie_fanout of them. The spares' own ties are dont_touch and stay.
if {$tie_fanout > 0} {
  set block [ord::get_db_block]
  set square [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach master [list [lindex $tie_high 0] [lindex $tie_low 0]] {
    set buckets [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
      lassign [$inst getLocation] x y
      dict lappend buckets "[expr {$x / $square}],[expr {$y / $square}]" $inst
    }
    dict for {key ties} $buckets {
      for {set first 0} {$first < [llength $ties]} {incr first $tie_fanout} {
        set group [lrange $ties $first [expr {$first + $tie_fanout - 1}]]
        set keeper [lindex $group 0]
        set shared [[lindex [lmap iterm [$keeper getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        foreach tie [lrange $group 1 end] {
          set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
          set net [$output getNet]
          foreach load [$net getITerms] {
            if {$load eq $output} continue
            $load disconnect
            $load connect $shared
          }
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr removed
        }
      }
    }
  }
  puts "Repair: $removed tie cells taken out, their loads sharing a tie in groups of at most $tie_fanout"
}

# Test control trees
# The functional constraints hold scan_en and scan_mode constant, and buffer_ports and repair_design leave a
# constant net alone, so scan_en reached all 6,350 scan flops from its port unbuffered in run 7. Gain buffering
# groups sinks by required time, not by place, and in run 8 gave scan_en 909 nets of 621 mm half-perimeter in
# all, which overflowed global routing. So we build both trees by place: the sinks are halved along the longer
# side of their box until each group holds at most eight, a buffer goes at each group's centre, and the
# buffers are grouped the same way, level by level, until eight or fewer remain on the port.
proc split_groups {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set groups [expr {int(ceil(double([llength $sorted]) / $size))}]
  set left [expr {($groups / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] [split_groups [lrange $sorted $left end] $size]]
}

proc build_tree {port leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend items [list $x $y $iterm]
  }
  set level 0
  set count 0
  while {[llength $items] > 8} {
    set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
    set next {}
    foreach group [split_groups $items 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
      set name ${port}_tree_${level}_[llength $next]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set items $next
    incr level
  }
  puts "Repair: $port tree of $count buffers in $level levels, [llength $items] on the port"
}

build_tree scan_en sg13g2_buf_2 sg13g2_buf_8
build_tree scan_mode sg13g2_buf_2 sg13g2_buf_8

# The trees are then freed for the port buffers and the electrical repair, and held again for timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
buffer_ports

# Slew, capacitance and fanout
# We buffer high fanout nets by gain, since plain fanout repair strings sg13g2_buf_1 trees that cost
# about 1 ns a level at the slow corner.
repair_design -match_cell_footprint -buffer_gain $buffer_gain
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts "Repair: $port drives [expr {[llength [$net getITerms]]}] pins after buffering"
}

# Setup repair on placement parasitics
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10000
report_worst_slack -max -digits 3
report_tns -digits 1

# Nets across an SRAM row
# In run 17 two nets that detoured round a row, driven by sg13g2_o21ai_1, reached 3.4 ns of slew once routed.
buffer_row_crossings Repair

report_design_area
write_db $build_dir/repair.odb
