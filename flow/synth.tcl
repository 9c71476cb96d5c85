# Synthesis of ebtrack, flat, mapped at the slow corner
yosys -import
source flow/settings.tcl
file mkdir $build_dir

set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# Kit cells and SRAMs as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# RTL
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
# Booth multipliers and Kogge-Stone carry logic, since the stock ripple carry is far too slow at 133 MHz.
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine
# No generic ABC pass here: it turns the prefix adders back into ripple chains before the delay-driven mapping below.
synth -top $design -booth -extra-map +/choices/kogge-stone.v -noabc -run fine:check
chformal -remove
opt_clean -purge

# Keep register names for equivalence and reports
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Logic mapping
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# We map with ABC's delay-driven script (strash, dch, map -B 0.9 with sizing), since the default script gives slow logic on this kit.
abc -liberty $cell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D $abc_period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Checks and netlist
tee -o $build_dir/synth_check.txt check
check -assert -mapped
tee -q -o $build_dir/synth_stat.json stat -json -liberty $cell_lib
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Cell count
package require json
set stat [json::json2dict [read [open $build_dir/synth_stat.json]]]
set cells [dict get $stat design num_cells_by_type]
set all_count 0
set logic_count 0
set logic_area 0.0
set macro_count 0
set cell_areas [dict create]
set current ""
foreach line [split [read [open $cell_lib]] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} { set current $name }
  if {$current ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} { dict set cell_areas $current $area }
}
set std_area 0.0
foreach {type count} $cells {
  if {![dict exists $cell_areas $type]} {
    incr macro_count $count
    continue
  }
  incr all_count $count
  set area [expr {$count * [dict get $cell_areas $type]}]
  set std_area [expr {$std_area + $area}]
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $type]} continue
  incr logic_count $count
  set logic_area [expr {$logic_area + $area}]
}
set summary [format "cells %d  logic_cells %d  std_area_um2 %.0f  logic_area_um2 %.0f  macros %d" \
  $all_count $logic_count $std_area $logic_area $macro_count]
puts "SYNTH $summary"
set out [open $build_dir/synth_cells.txt w]
puts $out $summary
close $out
