# Constraint checks shared by the stages

# Read an SDC and stop on any object or exception that matches nothing.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "Constraints: $file did not read: $message"
  }
  set unmatched [regexp -all -line {not found|no valid objects|matched nothing} $text]
  if {$unmatched > 0} {
    error "Constraints: $unmatched names or exceptions in $file match nothing"
  }
}

# Stop on an unconstrained endpoint, an unclocked register, a loop or a bad generated clock.
# check_setup also lists endpoints that only a set_max_delay bounds, so we keep those that no timed path reaches.
# Scan pins that no chain drives yet are left out until the chains are stitched.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $text \n] {
    if {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
      lappend faults $line
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[regexp {^(.*)/(SCD|SCE)$} $escaped -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} continue
    }
    set pin [get_pins -quiet $escaped]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne ""} {
      set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      if {[llength $paths] > 0 && abs([get_property [lindex $paths 0] slack]) < 1e6} continue
    }
    lappend faults $name
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 49] \n]
    error "Constraints: check_setup found [llength $faults] faults"
  }
  puts "Constraints: check_setup is clean"
}

# Read one extraction for every corner, with each corner's capacitance factor in the SPEF unit line
proc read_corner_spefs {spef {corners {}}} {
  if {$corners eq ""} { set corners [dict keys $::cap_scale] }
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $::cap_scale $corner]
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "Parasitics: $spef has no *C_UNIT 1 PF line to scale"
    }
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set copy [file join $scratch "[file rootname [file tail $spef]]_${corner}_[pid].spef"]
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
    file delete $copy
  }
}

# Extracted timing as sign-off reads it
# Port budgets count from the register that at_mean_arrival picks when the SDC is read, so the parasitics
# must be in by then. Read first, as in release 1.3, the SDC picked its register on unannotated clock nets,
# and the flow saw the ready decision 0.128 ns better than sign-off did. A set_load or set_driving_cell
# reaches a net's delay only once its parasitics are read again, so they are read a second time.
proc read_timing {sdc spef {corners {}}} {
  read_corner_spefs $spef $corners
  set ::clock_tree_built 1
  read_constraints $sdc
  read_corner_spefs $spef $corners
}

# SRAM rows
# Coordinates are in database units. Two points are separated when a vertical run at either one's x would
# cross an SRAM between them, so that a wire joining them has to go round the end of a row.
proc crosses_macro {x y0 y1} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$y0 > $y1} { lassign [list $y0 $y1] y1 y0 }
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y0 < $top && $y1 > $bottom} { return 1 }
  }
  return 0
}

proc separated {x0 y0 x1 y1} {
  return [expr {[crosses_macro $x0 $y0 $y1] && [crosses_macro $x1 $y0 $y1]}]
}

# Loads of a signal net that an SRAM row separates from its driver
proc across_loads {net driver} {
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {[separated $driver_x $driver_y $x $y]} { lappend loads $iterm }
  }
  return $loads
}

# Signal nets across an SRAM row, with the driver of each and its loads across the row
proc row_crossings {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    if {[lsearch -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getSigType }] CLOCK] >= 0} continue
    set loads [across_loads $net $driver]
    if {[llength $loads] > 0} { lappend found [list $net $driver $loads] }
  }
  return $found
}

proc strong_driver {inst} {
  return [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [[$inst getMaster] getName]]
}

proc unbuffered_crossings {} {
  return [lmap crossing [row_crossings] { expr {[strong_driver [[lindex $crossing 1] getInst]] ? [continue] : [lindex $crossing 0]} }]
}

# A buffer of strength 8 at the driver of a net, which takes over the given loads
proc buffer_loads {net driver loads prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_${index}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Over an SRAM only Metal5 is free for signals, and it runs along the row, so a net whose driver and load
# lie on opposite sides of a row goes round the row's end, which placement and the repairs do not see.
# Each load across a row gets a buffer of strength 8 at the driver, and a weak buffer or inverter that
# drives such a net grows in place. Setup repair may take such a buffer out again, so the stages that
# unbuffer call this once more after their repair.
proc buffer_row_crossings {label} {
  set block [ord::get_db_block]
  set added 0
  set grown 0
  foreach crossing [row_crossings] {
    lassign $crossing net driver loads
    set inst [$driver getInst]
    if {[strong_driver $inst]} continue
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      incr grown
      continue
    }
    buffer_loads $net $driver $loads across_buffer
    incr added
  }
  global_connect
  puts "$label: $added buffers on nets across an SRAM row, $grown weak drivers grown"
}
