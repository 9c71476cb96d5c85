# Hand-off views of the final database in build_dir, one step a session
source flow/settings.tcl
source flow/checks.tcl
dict set corner_libs typ $typ_libs
dict set cap_scale typ $typ_cap_scale
set step $::env(VIEW_STEP)
if {$step ni {physical model constraints check}} {
  error "Views: unknown step $step"
}
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set reports [expr {[info exists ::env(VIEW_DIR)] ? $views : "$build_dir/handoff"}]
set nominal_spef $build_dir/handoff/$design.spef
file mkdir $views

# Physical views and netlist
if {$step eq "physical"} {
  define_corners slow
  foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
  }
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  # Fill cells have no signal pins. The antenna diodes stay, since the SPEF names their pins.
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
  puts "Views: wrote $views/$design.lef and $views/$design.v"
}

# Timing model and parasitics of one corner
# With several corners loaded, write_timing_model gave the fast view the slow corner's clock-to-output (3.464 ns
# for 1.428 on wgt_data[0] of run 17), so the session loads only the corner it writes. VIEW_LOAD can load more,
# which the bad case of the arc check uses.
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set loaded [expr {[info exists ::env(VIEW_LOAD)] ? $::env(VIEW_LOAD) : $corner}]
  define_corners {*}$loaded
  foreach name $loaded {
    foreach lib [dict get $corner_libs $name] {
      read_liberty -corner $name $lib
    }
  }
  set_thread_count $threads
  read_db $build_dir/final.odb

  # The corner's SPEF is the one extraction with this corner's capacitance factor in its unit line.
  set file [open $nominal_spef]
  set text [read $file]
  close $file
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $corner] PF"]
  if {$scaled eq $text} {
    error "Views: $nominal_spef has no *C_UNIT 1 PF line"
  }
  set file [open $views/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  unset text scaled
  read_corner_spefs $nominal_spef $loaded

  # write_timing_model counts an input's driving cell into every arc, the clock port's too, so the
  # constraints are read without set_driving_cell and the inputs see an ideal edge. The drivers are set
  # afterwards for the clock figures, which sign-off and the port budgets take with them.
  set ::clock_tree_built 1
  set ::view_drivers {}
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} { lappend ::view_drivers $args }
  read_constraints constraints/ebtrack_func.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell

  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  puts "Views: wrote $views/${design}_$corner.lib and $views/${design}_$corner.spef"

  # Clock figures
  # Insertion is the late arrival of the rising edge, derates included, as in the insertion check.
  foreach driver $::view_drivers {
    set_driving_cell {*}$driver
  }
  set report $reports/clocks_$corner.txt
  set file [open $report w]
  puts $file "Clocks of $build_dir/final.odb at the $corner corner, mode func, with the SDC's drivers"
  foreach clock {clk ring_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros [get_property $pin arrival_max_rise]
      } else {
        lappend registers [get_property $pin arrival_max_rise]
      }
    }
    puts $file [format "%-8s mean arrival %.3f ns, %d registers %.3f to %.3f ns (mean %.3f)" $clock \
      [mean_clock_arrival $clock $corner] [llength $registers] [tcl::mathfunc::min {*}$registers] \
      [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    if {[llength $macros] > 0} {
      puts $file [format "%-8s %d SRAM clock pins %.3f to %.3f ns" $clock [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
  }
  close $file
  set file [open $report]
  puts -nonewline [read $file]
  close $file
}

# Constraints of one mode
# The SDC is read as sign-off reads it, after the parasitics and with every corner loaded, so that
# at_mean_arrival picks a reference register near the mean at all three. write_sdc then gives a file
# that names that register and reads without sign-off's procedures.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  source flow/libraries.tcl
  read_db $build_dir/final.odb
  read_corner_spefs $nominal_spef
  set ::clock_tree_built 1
  read_constraints constraints/ebtrack_$mode.sdc
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  puts "Views: wrote $views/${design}_$mode.sdc"
}

# Clock-to-output arcs by corner
# Each model must be faster than the one of the next slower corner on every clock-to-output value. On run 17
# each corner's values were 0.60 to 0.69 of the next slower one's, and a fast view written with the slow
# corner also loaded came to 0.98 to 1.66 of the typical one's.
if {$step eq "check"} {
  set ratio_limit 0.9

  proc output_arcs {lib} {
    set file [open $lib]
    set lines [split [read $file] \n]
    close $file
    set arcs {}
    set pin ""
    set table ""
    foreach line $lines {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
      if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        continue
      }
      if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} continue
      if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
      if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} continue
      if {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
        if {$type in {rising_edge falling_edge}} {
          dict set arcs [list $pin $related $table] [split [string map {" " ""} $values] ,]
        }
        set table ""
      }
    }
    return $arcs
  }

  set failures 0
  set report $reports/arcs.txt
  set file [open $report w]
  set models {}
  foreach corner {slow typ fast} {
    set lib $views/${design}_$corner.lib
    if {![file exists $lib]} {
      error "Views: $lib is missing"
    }
    dict set models $corner [output_arcs $lib]
    set count [dict size [dict get $models $corner]]
    puts $file "$corner: $count clock-to-output tables in $lib"
    if {$count == 0 || $count != [dict size [dict get $models slow]]} {
      puts $file "FAIL $corner has $count clock-to-output tables, the slow view [dict size [dict get $models slow]]"
      incr failures
    }
  }

  foreach {faster slower} {typ slow fast typ} {
    set least 1e9
    set worst 0.0
    set worst_arc ""
    set bad 0
    dict for {arc values} [dict get $models $slower] {
      if {![dict exists $models $faster $arc]} {
        puts $file "FAIL $arc is in the $slower view and not in the $faster one"
        incr bad
        continue
      }
      foreach slow_value $values fast_value [dict get $models $faster $arc] {
        set ratio [expr {$fast_value / $slow_value}]
        set least [expr {min($least, $ratio)}]
        if {$ratio > $worst} {
          set worst $ratio
          lassign $arc pin clock table
          set worst_arc "$pin from $clock, $table $fast_value against $slow_value ns"
        }
        if {$ratio > $ratio_limit} {
          incr bad
        }
      }
    }
    set verdict [expr {$bad ? "FAIL" : "PASS"}]
    puts $file [format "%s %s against %s: ratios %.3f to %.3f (at most %.2f), %d values over, largest at %s" \
      $verdict $faster $slower $least $worst $ratio_limit $bad $worst_arc]
    if {$bad} {
      incr failures
    }
  }
  close $file

  set file [open $report]
  puts -nonewline [read $file]
  close $file
  if {$failures > 0} {
    error "Views: clock-to-output arcs do not fall from slow to typ to fast"
  }
  puts "Views: clock-to-output arcs fall from slow to typ to fast"
}
