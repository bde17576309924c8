# ---------------------------------------------------------------------------
# channels_bad_spine.tcl
# Moves lane 0 south, widening the spine
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set lane [$block findInst u_lane_0]
set shift [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y - $shift}]
puts "u_lane_0 moved 15 um south"
write_db $::env(CASE_OUTPUT)
