# Worst slack of a revision's hand-off views read into OpenSTA alone, one corner and mode a session
source flow/settings.tcl
dict set corner_libs typ $typ_libs
set views $::env(STA_VIEWS)
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set result $::env(STA_RESULT)
file delete $result
if {$corner ni [dict keys $corner_libs] || $mode ni {func shift}} {
  puts "FAIL views_sta  corner $corner or mode $mode unknown"
  exit 1
}

proc fail {text} {
  puts "FAIL views_sta  $text"
  exit 1
}

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Every step must read without a warning. A name that the SPEF or the SDC does not find is only a warning
# in OpenSTA, and the timing would go on without it.
proc quietly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$step: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings > 0} {
    fail "$step: warnings while reading ($warnings)"
  }
}

set netlist $views/$design.v
set spef $views/${design}_$corner.spef
set sdc $views/${design}_$mode.sdc
foreach path [list $netlist $spef $sdc {*}[dict get $corner_libs $corner]] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Kit libraries, netlist, parasitics and constraints
quietly libraries {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
quietly netlist {
  read_verilog $netlist
  link_design $design
}
quietly parasitics {
  read_spef $spef
}
quietly constraints {
  read_sdc $sdc
}

# Annotation
# The clock tree's dummy loads (clkload*) and the spare cells drive no net, so the SPEF has nothing for them.
# Rev B leaves the old cones' outputs and emptied tie cells on nets without a load or a wire, which have
# nothing to extract either. Every other driver must be annotated.
proc has_load {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "input"} { return 1 }
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unconnected 0
set unloaded 0
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin ne "" && [$pin net] eq "NULL"} {
    incr unconnected
  } elseif {$pin ne "" && ![has_load [$pin net]]} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> found] || ![regexp {Found (\d+) partially} $text -> partial]} {
  fail "report_parasitic_annotation gave no count"
}
if {$found != $unconnected + $unloaded + [llength $unannotated]} {
  fail "report_parasitic_annotation counts $found unannotated drivers and lists\
    [expr {$unconnected + $unloaded + [llength $unannotated]}]"
}
if {[llength $unannotated] > 0 || $partial > 0} {
  fail "[llength $unannotated] connected drivers unannotated and $partial partly, first [lrange $unannotated 0 4]"
}

# Worst setup and hold
set worst {}
foreach {check path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path"
  }
  set path [lindex $paths 0]
  dict set worst $check [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set file [open $result w]
puts $file [list views $views corner $corner mode $mode]
foreach path [list $netlist $spef $sdc] {
  puts $file [list read $path [digest $path]]
}
puts $file [list unconnected $unconnected]
puts $file [list unloaded $unloaded]
dict for {check figures} $worst {
  puts $file [list worst $check {*}$figures]
}
close $file
dict for {check figures} $worst {
  lassign $figures slack from to
  puts [format "Views STA: %s %s, worst %s %+.3f ns from %s to %s" $corner $mode $check $slack $from $to]
}
puts "Views STA: $found drivers without parasitics, $unconnected of them without a net and $unloaded on a net without a load"
puts "Views STA: wrote $result"
