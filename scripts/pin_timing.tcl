# Pin timing, arc check and OpenSTA figures of each revision's hand-off views, written for the integration notes
set builds [expr {[info exists ::env(PIN_TIMING_BUILDS)] ? $::env(PIN_TIMING_BUILDS) : "base build/ebtrack revb build/revb compact build/compact"}]
set output [expr {[info exists ::env(PIN_TIMING_RST)] ? $::env(PIN_TIMING_RST) : "doc/pin_timing_generated.rst"}]
set run_label [expr {[info exists ::env(RUN_LABEL)] ? [string trim $::env(RUN_LABEL)] : ""}]
set design ebtrack
set corners {slow typ fast}
set titles [dict create base base revb {rev B} compact {compact derivative}]
set captions [dict create base {the base} revb {rev B} compact {the compact derivative}]
set failures 0

proc fail {text} {
  puts "FAIL pin_timing  $text"
  incr ::failures
}

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

if {$run_label eq ""} {
  fail "RUN_LABEL is empty"
}
foreach {revision build} $builds {
  if {![dict exists $titles $revision]} {
    fail "revision $revision unknown, expected base, revb or compact"
  }
}

# Ports by figure, from the floorplan's port lists
source [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pins.tcl"}]
set ports [concat $west_pins $east_pins $south_pins]
set snap_inputs [lsearch -all -inline -not -exact $west_pins snap_ready]
set ring_inputs [lsearch -all -inline -glob $ports ring_in_*]
set ring_outputs [lsearch -all -inline -glob $ports ring_out_*]

# Each row: label, ports, timing type, related clock, tables, and whether the worst or the range is given
set rows [list \
  [list {``snap_*`` setup to ``clk``, worst} $snap_inputs setup_rising clk {rise_constraint fall_constraint} worst] \
  [list {``snap_*`` hold after ``clk``, worst} $snap_inputs hold_rising clk {rise_constraint fall_constraint} worst] \
  [list {``snap_ready`` clock to output} snap_ready rising_edge clk {cell_rise cell_fall} worst] \
  [list {``wgt_*`` clock to output} $east_pins rising_edge clk {cell_rise cell_fall} range] \
  [list {``ring_in_*`` setup to ``ring_clk``, worst} $ring_inputs setup_rising ring_clk {rise_constraint fall_constraint} worst] \
  [list {``ring_out_*`` clock to output} $ring_outputs rising_edge ring_clk {cell_rise cell_fall} range]]
foreach row $rows {
  if {[llength [lindex $row 1]] == 0} {
    fail "no ports for [lindex $row 0] in the port lists"
  }
}

# Liberty tables
# The views are written by write_timing_model, one statement a line. Any line that is not a group, an
# attribute or a closing brace stops the view, and so does a table that is not scalar or indexed by load
# alone, since its figure could not be read at 1 fF.
proc read_view {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set view [dict create time_unit "" load_unit "" templates {} pins {}]
  set stack {}
  set bad 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    set where "$path line $number"

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      set parent [lindex $stack end 0]
      lappend stack [list $group $name]
      switch -- $group {
        lu_table_template { set template [dict create variable_1 "" index_1 {} index_2 {}] }
        pin { if {$parent in {cell bus}} { set pin $name; dict set view pins $pin arcs {} } }
        timing { set arc [dict create related_pin "" timing_type "" tables {}] }
        default {
          if {$parent eq "timing"} {
            set table [dict create template $name index_1 {} index_2 {} values {}]
          }
        }
      }
      continue
    }

    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        fail "$where: closing brace outside any group"
        return ""
      }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$group eq "lu_table_template"} {
        dict set view templates $name $template
      } elseif {$group eq "timing" && $parent eq "pin"} {
        dict with view {
          dict with pins $pin {
            lappend arcs $arc
          }
        }
      } elseif {$parent eq "timing"} {
        if {[dict exists $arc tables $group]} {
          fail "$where: second $group table in one timing group of $pin"
          incr bad
        }
        dict set arc tables $group $table
      }
      continue
    }

    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
      switch -- $group/$attribute {
        library/time_unit { dict set view time_unit $value }
        lu_table_template/variable_1 { dict set template variable_1 $value }
        timing/related_pin { dict set arc related_pin $value }
        timing/timing_type { dict set arc timing_type $value }
      }
      continue
    }

    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
      set value [string trim $value {" }]
      if {$attribute eq "capacitive_load_unit"} {
        dict set view load_unit [string map {" " ""} $value]
      } elseif {$attribute in {index_1 index_2 values}} {
        set numbers [lmap item [split $value ,] { string trim $item }]
        foreach item $numbers {
          if {![string is double -strict $item]} {
            fail "$where: $attribute holds '$item', which is no number"
            incr bad
          }
        }
        if {$group eq "lu_table_template"} {
          dict set template $attribute $numbers
        } elseif {[llength $stack] > 0 && [lindex $stack end-1 0] eq "timing"} {
          dict set table $attribute $numbers
        }
      }
      continue
    }

    fail "$where: unparsed: $line"
    incr bad
    if {$bad >= 5} break
  }
  if {[llength $stack] > 0} {
    fail "$path ends inside [lindex $stack end 0]"
    incr bad
  }
  if {[dict get $view time_unit] ne "1ns"} {
    fail "$path: time unit '[dict get $view time_unit]', expected 1ns"
    incr bad
  }
  if {[dict get $view load_unit] ni {1,pf 1,pF 1,ff 1,fF}} {
    fail "$path: capacitive load unit '[dict get $view load_unit]' not read"
    incr bad
  }
  return [expr {$bad ? "" : $view}]
}

# Value of a table at an output load of 1 fF
# Linear between the two nearest load points, which is exact where the index holds 1 fF.
proc table_value {view path pin table} {
  set template [dict get $table template]
  set values [dict get $table values]
  if {$template eq "scalar"} {
    if {[llength $values] != 1} {
      error "scalar table of $pin has [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {![dict exists $view templates $template]} {
    error "table of $pin uses template $template, which $path does not define"
  }
  if {[llength [dict get $table index_2]] > 0 || [llength [dict get $view templates $template index_2]] > 0} {
    error "table of $pin has two indices"
  }
  if {[dict get $view templates $template variable_1] ne "total_output_net_capacitance"} {
    error "table of $pin is indexed by [dict get $view templates $template variable_1], not by load"
  }
  set loads [dict get $table index_1]
  if {[llength $loads] == 0} {
    set loads [dict get $view templates $template index_1]
  }
  if {[llength $loads] != [llength $values] || [llength $loads] < 2} {
    error "table of $pin has [llength $loads] loads and [llength $values] values"
  }
  set load [expr {[string tolower [dict get $view load_unit]] eq "1,pf" ? 0.001 : 1.0}]
  set index 0
  while {$index < [llength $loads] - 2 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $loads $index [expr {$index + 1}]] load0 load1
  lassign [lrange $values $index [expr {$index + 1}]] value0 value1
  return [expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}]
}

# Worst of rise and fall of one port's arc
proc port_value {view path pin type clock tables} {
  if {![dict exists $view pins $pin]} {
    error "$pin is not in the view"
  }
  set found {}
  foreach arc [dict get $view pins $pin arcs] {
    if {[dict get $arc timing_type] eq $type && [dict get $arc related_pin] eq $clock} {
      lappend found $arc
    }
  }
  if {[llength $found] != 1} {
    error "$pin has [llength $found] $type arcs from $clock, expected one"
  }
  set worst ""
  foreach name $tables {
    if {![dict exists [lindex $found 0] tables $name]} {
      error "$pin has no $name table in its $type arc from $clock"
    }
    set value [table_value $view $path $pin [dict get [lindex $found 0] tables $name]]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# OpenSTA's own reading of a view
# The arcs that OpenSTA builds from the file must be the timing groups that read_view found, port by port and
# by type, so that a group this script skips cannot go unnoticed.
# Both revisions' views name their libraries alike. OpenSTA warns of that (1140) and keeps both.
suppress_msg 1140
set role_names [dict create setup_rising setup setup_falling setup hold_rising hold hold_falling hold \
  recovery_rising recovery recovery_falling recovery removal_rising removal removal_falling removal \
  rising_edge {Reg Clk to Q} falling_edge {Reg Clk to Q} combinational combinational \
  min_clock_tree_path {min clock tree path} max_clock_tree_path {max clock tree path}]

proc compare_roles {view path} {
  set before [get_libs -quiet *]
  if {[catch {read_liberty $path} message]} {
    fail "$path: OpenSTA does not read it: $message"
    return
  }
  set library [lindex [lmap library [get_libs -quiet *] { expr {$library in $before ? [continue] : $library} }] 0]
  set cell [$library find_liberty_cell $::design]
  if {$cell eq "NULL"} {
    fail "$path: OpenSTA finds no cell $::design"
    return
  }
  set theirs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr theirs [list [[$arc_set to] name] [$arc_set role]]
  }
  set ours {}
  dict for {pin properties} [dict get $view pins] {
    foreach arc [dict get $properties arcs] {
      set type [dict get $arc timing_type]
      dict incr ours [list $pin [expr {[dict exists $::role_names $type] ? [dict get $::role_names $type] : $type}]]
    }
  }
  set differences 0
  foreach key [lsort -unique [concat [dict keys $theirs] [dict keys $ours]]] {
    set count_theirs [expr {[dict exists $theirs $key] ? [dict get $theirs $key] : 0}]
    set count_ours [expr {[dict exists $ours $key] ? [dict get $ours $key] : 0}]
    if {$count_theirs != $count_ours} {
      if {$differences < 5} {
        fail "$path: [lindex $key 0] has $count_theirs '[lindex $key 1]' arcs in OpenSTA and $count_ours here"
      }
      incr differences
    }
  }
}

# Pin timing by revision and corner
set figures {}
set output_tables {}
set sources {}
foreach {revision build} $builds {
  foreach corner $corners {
    set path $build/views/${design}_$corner.lib
    if {![file exists $path]} {
      fail "$path is missing"
      continue
    }
    dict set sources $revision $path [digest $path]
    set view [read_view $path]
    if {$view eq ""} continue
    compare_roles $view $path

    set count 0
    dict for {pin properties} [dict get $view pins] {
      foreach arc [dict get $properties arcs] {
        if {[dict get $arc timing_type] in {rising_edge falling_edge}} {
          incr count [llength [lsearch -all -inline -regexp [dict keys [dict get $arc tables]] {^cell_(rise|fall)$}]]
        }
      }
    }
    dict set output_tables $revision $corner $count

    foreach row $rows {
      lassign $row label row_ports type clock tables kind
      set values {}
      foreach pin $row_ports {
        if {[catch {port_value $view $path $pin $type $clock $tables} value]} {
          fail "$path: $value"
          continue
        }
        lappend values [list $pin $value]
      }
      if {[llength $values] != [llength $row_ports]} continue
      set sorted [lsort -real -index 1 $values]
      dict set figures $revision $corner $label [list $kind [lindex $sorted 0] [lindex $sorted end]]
    }
  }
}

# Arc check of each revision's views, as make views left it
set arc_checks {}
foreach {revision build} $builds {
  set path $build/handoff/arcs.txt
  if {![file exists $path]} {
    fail "$path is missing"
    continue
  }
  dict set sources $revision $path [digest $path]
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set counted {}
  set compared {}
  foreach line $lines {
    if {[regexp {^(\w+): (\d+) clock-to-output tables in (\S+)$} $line -> corner count lib]} {
      dict set counted $corner $count
      if {[file tail $lib] ne "${design}_$corner.lib"} {
        fail "$path counts $lib for the $corner corner"
      }
    } elseif {[regexp {^(PASS|FAIL) (\w+) against (\w+): ratios ([\d.]+) to ([\d.]+) \(at most ([\d.]+)\), (\d+) values over, largest at (\S+) from (\S+), (\w+) ([\d.]+) against ([\d.]+) ns$} \
        $line -> verdict faster slower least most limit over pin clock table fast_value slow_value]} {
      if {$verdict ne "PASS"} {
        fail "$path: $line"
      }
      dict set compared "$faster $slower" [list $least $most $limit $over $pin $clock $table $fast_value $slow_value]
    } else {
      fail "$path: unparsed: $line"
    }
  }
  foreach corner $corners {
    if {![dict exists $counted $corner]} {
      fail "$path has no count for the $corner view"
    } elseif {[dict exists $output_tables $revision $corner] && \
        [dict get $counted $corner] != [dict get $output_tables $revision $corner]} {
      fail "$path counts [dict get $counted $corner] clock-to-output tables in the $corner view, which holds\
        [dict get $output_tables $revision $corner]"
    }
  }
  foreach pair {{typ slow} {fast typ}} {
    if {![dict exists $compared $pair]} {
      fail "$path has no comparison of [join $pair { against }]"
    }
  }
  dict set arc_checks $revision $compared
}

# OpenSTA on the views alone
# Each session must have read the files that are in the views now.
set sessions {{setup slow func} {hold fast func} {hold fast shift}}
set reproduced {}
foreach {revision build} $builds {
  foreach session $sessions {
    lassign $session check corner mode
    set path $build/handoff/sta_${corner}_$mode.txt
    if {![file exists $path]} {
      fail "$path is missing"
      continue
    }
    dict set sources $revision $path [digest $path]
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set worst ""
    set unconnected ""
    set unloaded ""
    foreach line $lines {
      switch -- [lindex $line 0] {
        read {
          lassign $line -> file_read recorded
          set current $build/views/[file tail $file_read]
          if {![file exists $current] || [digest $current] ne $recorded} {
            fail "$path read $file_read, which differs from $current"
          } else {
            dict set sources $revision $current $recorded
          }
        }
        unconnected { set unconnected [lindex $line 1] }
        unloaded { set unloaded [lindex $line 1] }
        worst {
          if {[lindex $line 1] eq $check} {
            set worst [lrange $line 2 end]
          }
        }
      }
    }
    if {[llength $worst] != 3 || ![string is double -strict [lindex $worst 0]] || $unconnected eq ""
        || $unloaded eq ""} {
      fail "$path holds no worst $check slack"
      continue
    }
    dict set reproduced $revision $session [concat $worst $unconnected $unloaded]
  }
}

if {$failures > 0} {
  puts "Pin timing: $failures failures, $output not written"
  exit 1
}

# Generated file
proc ns {value} {
  return [format "%.3f ns" $value]
}

proc literal {name} {
  return "``$name``"
}

proc sources_in_order {revision} {
  set paths [dict keys [dict get $::sources $revision]]
  return [concat [lsearch -all -inline -glob $paths */views/*] [lsearch -all -inline -not -glob $paths */views/*]]
}

set file [open $output w]
puts $file ".. Generated by make pin-timing with scripts/pin_timing.tcl for $run_label. Do not edit."
foreach {revision build} $builds {
  puts $file ".. [dict get $titles $revision] read from $build:"
  foreach path [sources_in_order $revision] {
    puts $file "..   $path sha256 [dict get $sources $revision $path]"
  }
}
puts $file ""
set folders [lmap {revision build} $builds { format "%s (%s)" [literal $build/views] [dict get $titles $revision] }]
puts $file "These figures were generated by ``scripts/pin_timing.tcl`` for $run_label from the hand-off views in\
  [join $folders { and }]. The views read and their digests are listed at the end."
puts $file ""

# Pin timing tables
puts $file "Times are read at an output load of 1 fF, with the worst of rise and fall, and count from the clock's\
  edge at the block's pin, so they include the clock tree inside the block. A negative setup time lets data\
  arrive after that edge."
puts $file ""
foreach {revision build} $builds {
  puts $file ".. list-table:: Pin timing of [dict get $captions $revision], $run_label"
  puts $file "   :header-rows: 1"
  puts $file "   :widths: 34 22 22 22"
  puts $file ""
  puts $file "   * - figure"
  foreach corner $corners {
    puts $file "     - $corner"
  }
  foreach row $rows {
    set label [lindex $row 0]
    puts $file "   * - $label"
    foreach corner $corners {
      lassign [dict get $figures $revision $corner $label] kind least most
      if {$kind eq "range"} {
        puts $file [format "     - %.3f to %s" [lindex $least 1] [ns [lindex $most 1]]]
      } elseif {[llength [lindex $row 1]] == 1} {
        puts $file "     - [ns [lindex $most 1]]"
      } else {
        puts $file "     - [ns [lindex $most 1]] ([literal [lindex $most 0]])"
      }
    }
  }
  puts $file ""
}

# Arc check
puts $file "The views' arc check compares every clock-to-output value of each view with the same value of the next\
  slower corner's view, and fails at a ratio over the limit."
puts $file ""
puts $file ".. list-table:: Arc check of the views, $run_label"
puts $file "   :header-rows: 1"
puts $file "   :widths: 12 16 12 16 10 34"
puts $file ""
puts $file "   * - revision"
puts $file "     - views compared"
puts $file "     - tables"
puts $file "     - ratios"
puts $file "     - limit"
puts $file "     - largest ratio at"
foreach {revision build} $builds {
  foreach pair {{typ slow} {fast typ}} {
    lassign [dict get $arc_checks $revision $pair] least most limit over pin clock table fast_value slow_value
    puts $file "   * - [dict get $titles $revision]"
    puts $file "     - [lindex $pair 0] against [lindex $pair 1]"
    puts $file "     - [dict get $output_tables $revision [lindex $pair 0]]"
    puts $file "     - $least to $most"
    puts $file "     - $limit"
    puts $file "     - [literal $pin] from [literal $clock], $table, [ns $fast_value] against [ns $slow_value]"
  }
}
puts $file ""

# OpenSTA
puts $file "Each revision's views were also read into OpenSTA alone, one corner and mode a session: the netlist, the\
  kit's Liberty of that corner, the corner's SPEF and the mode's SDC. A session fails on any warning while\
  reading and on any driver with a net that the SPEF leaves unannotated."
puts $file ""
puts $file ".. list-table:: Worst slack of the views in OpenSTA, $run_label"
puts $file "   :header-rows: 1"
puts $file "   :widths: 10 8 14 12 28 28"
puts $file ""
puts $file "   * - revision"
puts $file "     - check"
puts $file "     - corner, mode"
puts $file "     - worst slack"
puts $file "     - startpoint"
puts $file "     - endpoint"
set counts [dict create]
foreach {revision build} $builds {
  foreach session $sessions {
    lassign $session check corner mode
    lassign [dict get $reproduced $revision $session] slack from to unconnected unloaded
    dict lappend counts $revision "$unconnected and $unloaded"
    puts $file "   * - [dict get $titles $revision]"
    puts $file "     - $check"
    puts $file "     - $corner, $mode"
    puts $file [format "     - %+.3f ns" $slack]
    puts $file "     - [literal $from]"
    puts $file "     - [literal $to]"
  }
}
puts $file ""
set notes {}
dict for {revision pairs} $counts {
  foreach pair [lsort -unique $pairs] {
    lassign $pair unconnected - unloaded
    lappend notes "[dict get $titles $revision], $unconnected without a net and $unloaded on a net without a load"
  }
}
puts $file "Every session read without a warning. The drivers without parasitics were the outputs of the clock\
  tree's dummy loads and of the spare cells, which drive no net, and in rev B the outputs of the replaced\
  cones and of tie cells that the ECO emptied, whose nets have no load and no wire ([join $notes {; }])."
puts $file ""

# Sources
puts $file ".. csv-table:: Files read, $run_label"
puts $file "   :header: file, sha256 (first 16 digits)"
puts $file "   :widths: 60, 40"
puts $file ""
foreach {revision build} $builds {
  foreach path [sources_in_order $revision] {
    puts $file "   $path, [string range [dict get $sources $revision $path] 0 15]"
  }
}
close $file

foreach {revision build} $builds {
  foreach corner $corners {
    foreach row $rows {
      lassign [dict get $figures $revision $corner [lindex $row 0]] kind least most
      puts [format "Pin timing: %-5s %-5s %-44s %s" $revision $corner [string map {`` ""} [lindex $row 0]] \
        [expr {$kind eq "range" ? [format "%.3f to %.3f ns" [lindex $least 1] [lindex $most 1]] : \
          [format "%.3f ns (%s)" [lindex $most 1] [lindex $most 0]]}]]
    }
  }
}
puts "Pin timing: wrote $output for $run_label"
