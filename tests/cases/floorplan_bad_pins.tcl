# ---------------------------------------------------------------------------
# floorplan_bad_pins.tcl
# Moves one coefficient pin to the north edge
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set term [$block findBTerm {coef_data[0]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin

set die [$block getDieArea]
set x [expr {[$die xMax] / 2 + 12}]
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 96}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
