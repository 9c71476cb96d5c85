# Wire parasitics for the estimates, by corner
# The platform's layer values, with each corner's capacitance factor
source $platform_dir/setRC.tcl
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
if {![info exists rc_corners]} { set rc_corners [dict keys $cap_scale] }
foreach corner $rc_corners {
  set scale [dict get $cap_scale $corner]
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set scaled {}
    set previous ""
    foreach word $arguments {
      if {$previous eq "-capacitance"} { set word [expr {$word * $scale}] }
      lappend scaled $word
      set previous $word
    }
    $command {*}$scaled -corner $corner
  }
}
