# A floorplan that breaks the targets, applied on top of the placed database

# Settings: a thin halo and signals allowed up to TopMetal2
set macro_halo 10.0
set max_signal_layer TopMetal2

# One bank turned away from band N
set bank [[ord::get_db_block] findInst u_bank_s0_b0.u_sram.u_macro]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation [$box xMin] [$box yMin]

# A snapshot port moved to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name snap_valid -layer Metal2 -location [list 100.08 [expr {[$die yMax] / 1000.0 - 0.5}]] -pin_size {0.4 1.0} -force_to_die_boundary

# A supply strap on TopMetal2, which belongs to the chip grid
set tech [[ord::get_db] getTech]
set strap [odb::dbSWire_create [[ord::get_db_block] findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer TopMetal2] 100000 100000 900000 110000 STRIPE

# Chain 3 cut from its scan output while the settings claim the chains are stitched
set scan_stitched 1
[[ord::get_db_block] findBTerm {scan_out[3]}] disconnect

# Two west pins traded
set block [ord::get_db_block]
set centres {}
foreach name {snap_data[3] snap_data[4]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
place_pin -pin_name {snap_data[3]} -layer Metal3 -location [lindex $centres 1] -pin_size {1.0 0.4} -force_to_die_boundary
place_pin -pin_name {snap_data[4]} -layer Metal3 -location [lindex $centres 0] -pin_size {1.0 0.4} -force_to_die_boundary

# The basis RAM 40 um east of the spine's centre
set basis [$block findInst u_basis.u_macro]
lassign [$basis getLocation] x y
$basis setPlacementStatus PLACED
$basis setLocation [expr {$x + 40000}] $y
