# Spares off their plan, applied on top of the placed database

# A ready cluster MUX2 moved 200 um east, away from the ready registers
set block [ord::get_db_block]
set moved [$block findInst spare_ready_mux2_1_5]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 200000}] $y

# One grid NAND2 taken out
set removed [$block findInst spare_grid_1_1_nand2_1_1]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
