# A copy of a Liberty view with every timing group of one port taken out: tclsh strip_port_arcs.tcl IN OUT PORT
lassign $argv source target port

set file [open $source]
set lines [split [read $file] \n]
close $file

set kept {}
set in_port 0
set depth 0
set removed 0
foreach line $lines {
  if {[string trim $line] eq "pin(\"$port\") \{"} {
    set in_port 1
  } elseif {$in_port && $depth == 0 && [regexp {^\s*timing\(\)\s*\{$} $line]} {
    set depth 1
    incr removed
    continue
  } elseif {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  } elseif {$in_port && [string trim $line] eq "\}"} {
    set in_port 0
  }
  lappend kept $line
}
if {$removed == 0} {
  puts stderr "strip_port_arcs: $port has no timing group in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "strip_port_arcs: took $removed timing groups of $port out of $source"
