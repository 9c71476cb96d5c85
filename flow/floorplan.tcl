# Floorplan: outline, rows, tracks, SRAMs and ports
source flow/settings.tcl
source flow/pins.tcl
source flow/libraries.tcl
source flow/checks.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
read_constraints constraints/ebtrack_func.sdc

# Buffers from ABC
# We strip the buffers that ABC sized for its own load model, since repair_design rebuffers against placed wires.
remove_buffers

# Outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_dfrbp} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $row_site]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Outline
# The base's core keeps the size that its netlist gave at 50% utilization when the RTL froze at commit
# 51afde2. A configuration without a fixed core_size sizes it from its target utilization, with flops
# counted at scan size, a width aspect_ratio times the height, and both rounded to rows and sites.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts [format "Floorplan: fixed core %.2f x %.2f um" $core_width $core_height]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set core_width [expr {$site_width * round($core_height * $aspect_ratio / $site_width)}]
  puts [format "Floorplan: computed core %.2f x %.2f um" $core_width $core_height]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.0f um2 (flops at scan size), macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]

set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The kit's cells sit on 0.48 um columns and 0.42 um rows, so we put every routing layer on that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM rows
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]

proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

set banks {}
set basis {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp {u_bank_s([01])_b([0-3])} [$inst getName] -> set_index bank_index]} {
    dict set banks $set_index$bank_index $inst
  } elseif {$master eq $basis_master && [string match *u_basis* [$inst getName]]} {
    lappend basis $inst
  }
}
if {[dict size $banks] != 8 || [llength $basis] != 1} {
  error "Floorplan: found [dict size $banks] banks and [llength $basis] basis RAMs, expected 8 and 1"
}
set basis [lindex $basis 0]

set bank_width [expr {double([[[dict get $banks 00] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[dict get $banks 00] getMaster] getHeight]) / $dbu}]
set basis_width [expr {double([[$basis getMaster] getWidth]) / $dbu}]
set basis_height [expr {double([[$basis getMaster] getHeight]) / $dbu}]

set west_x $core_left
set east_x [snap [expr {$core_right - $bank_width}] $core_left $site_width down]
set basis_x [snap [expr {($core_left + $core_right - $basis_width) / 2}] $core_left $site_width down]
set spine_left [expr {$west_x + $bank_width + $macro_halo}]
set spine_right [expr {$east_x - $macro_halo}]

set north_y [snap [expr {$core_top - $bank_height}] $core_bottom $row_height down]
# The basis RAM stands at the north end of the spine with its pins down: on the core's north edge between
# the north banks where it fits there (the base), or else below the north row, a halo under the banks'
# inner ends, which it overlaps (the compact derivative, whose banks leave 388 um for its 416.64 um).
switch $basis_place {
  north_edge {
    set basis_y [snap [expr {$core_top - $basis_height}] $core_bottom $row_height down]
    set spine_left [expr {$west_x + $bank_width + $macro_halo}]
    set spine_right [expr {$east_x - $macro_halo}]
    if {$spine_right - $spine_left < $basis_width} {
      error "Floorplan: the spine is [expr {$spine_right - $spine_left}] um wide, too narrow for the basis RAM"
    }
  }
  under_north_row {
    set basis_y [snap [expr {$north_y - $macro_halo - $basis_height}] $core_bottom $row_height down]
  }
  default { error "Floorplan: basis_place $basis_place is neither north_edge nor under_north_row" }
}
set middle_y [snap [expr {($core_bottom + $core_top) / 2}] $core_bottom $row_height down]
set upper_y [snap [expr {$middle_y + $centre_gap / 2}] $core_bottom $row_height up]
set lower_y [snap [expr {$middle_y - $centre_gap / 2 - $bank_height}] $core_bottom $row_height down]
set south_y $core_bottom

# Banks face their band: the north and upper rows face band N, the lower and south rows face band S.
# Pins lie on the bottom edge in R0, so MX turns them up.
set placement [dict create \
  00 [list $west_x $north_y R0] \
  01 [list $east_x $north_y R0] \
  02 [list $west_x $upper_y MX] \
  03 [list $east_x $upper_y MX] \
  12 [list $west_x $lower_y R0] \
  13 [list $east_x $lower_y R0] \
  10 [list $west_x $south_y MX] \
  11 [list $east_x $south_y MX]]
dict for {key place} $placement {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $banks $key] getName] -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name [$basis getName] -location [list $basis_x $basis_y] -orientation R0 -exact

foreach inst [concat [dict values $banks] [list $basis]] {
  $inst setPlacementStatus FIRM
}

# Bands between the SRAM rows
set band_n_bottom [expr {$upper_y + $bank_height}]
set band_n_top $north_y
set band_s_bottom [expr {$south_y + $bank_height}]
set band_s_top $lower_y
puts [format "Floorplan: band N %.1f to %.1f um, band S %.1f to %.1f um, spine %.1f to %.1f um" \
  $band_n_bottom $band_n_top $band_s_bottom $band_s_top $spine_left $spine_right]

# Rows under the SRAMs and their halos
# We also drop row pieces shorter than one TopMetal1 pitch, such as those beside the basis RAM, since
# their rails could miss the stripes of one supply.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$top_stripe_pitch + $top_stripe_width}]

# Pocket above the basis RAM
# Under the north row, the basis RAM closes the top of the spine off between the north banks, and a wire from
# there could leave only through the 20 um halos or over the macros. In the first compact run the clock tree
# found no trunk node that reached the cells placed in it, so the pocket gets no rows.
if {$basis_place eq "under_north_row"} {
  set basis_box [$basis getBBox]
  set pocket_left [[[dict get $banks 00] getBBox] xMax]
  set pocket_right [[[dict get $banks 01] getBBox] xMin]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$basis_box yMax] && [$box xMin] >= $pocket_left && [$box xMax] <= $pocket_right} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "Floorplan: $removed rows removed from the pocket above the basis RAM"
}

# Neck
# Every wire between the bands passes the centre rows through the spine. With neck_rows remove, the spine
# beside each centre row and its halo gets no rows, so that no cell takes its Metal2 for pin access.
if {$neck_rows eq "remove"} {
  set neck_left [[[dict get $banks 02] getBBox] xMax]
  set neck_right [[[dict get $banks 03] getBBox] xMin]
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $neck_left || [$box xMax] > $neck_right} continue
    foreach key {02 12} {
      set bank_box [[dict get $banks $key] getBBox]
      if {[$box yMax] > [$bank_box yMin] - $halo_dbu && [$box yMin] < [$bank_box yMax] + $halo_dbu} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "Floorplan: $removed rows removed from the neck beside the centre rows"
}

# Ports
proc place_edge {pins layer edge start step} {
  set track [expr {$edge eq "south" ? 0.48 : 0.42}]
  set index 0
  foreach pin $pins {
    set offset [expr {$track * round(($start + $index * $step) / $track)}]
    switch $edge {
      west { set location [list 0.5 $offset]; set size {1.0 0.4} }
      east { set location [list [expr {$::die_width - 0.5}] $offset]; set size {1.0 0.4} }
      south { set location [list $offset 0.5]; set size {0.4 1.0} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set west_centre [expr {($band_n_bottom + $band_n_top) / 2}]
set east_centre [expr {($band_s_bottom + $band_s_top) / 2}]
set south_centre [expr {($spine_left + $spine_right) / 2}]
place_edge $west_pins Metal3 west \
  [expr {$west_centre + $pin_pitch_side * ([llength $west_pins] - 1) / 2}] [expr {-$pin_pitch_side}]
place_edge $east_pins Metal3 east \
  [expr {$east_centre + $pin_pitch_side * ([llength $east_pins] - 1) / 2}] [expr {-$pin_pitch_side}]
place_edge $south_pins Metal2 south \
  [expr {$south_centre - $pin_pitch_south * ([llength $south_pins] - 1) / 2}] $pin_pitch_south

set listed [lsort [concat $west_pins $east_pins $south_pins]]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$listed ne $ports} {
  error "Floorplan: the edge lists and the netlist's ports differ"
}

# SRAM legality
set macros [concat [dict values $banks] [list $basis]]
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5 != 0} {
      error "Floorplan: [$inst getName] is off the manufacturing grid"
    }
  }
  if {([$box yMin] - [$core_box yMin]) % [$site getHeight] != 0 || ([$box xMin] - [$core_box xMin]) % [$site getWidth] != 0} {
    error "Floorplan: [$inst getName] is off the row grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "Floorplan: [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {max($gap_x, $gap_y) < $macro_halo * $dbu} {
      error "Floorplan: [$first getName] and [$second getName] are closer than the halo"
    }
  }
}

# Outputs
set report [open $build_dir/floorplan.txt w]
puts $report [format "core_width_um %.2f\ncore_height_um %.2f\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization %.4f" \
  $core_width $core_height $cell_area $macro_area $utilization]
puts $report [format "die_width_um %.2f\ndie_height_um %.2f\ndie_area_um2 %.0f" $die_width $die_height [expr {$die_width * $die_height}]]
close $report
write_pin_placement $build_dir/pin_placement.tcl
write_db $build_dir/floorplan.odb
