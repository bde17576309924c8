# ---------------------------------------------------------------------------
# floorplan_bad_layers.tcl
# Routes one signal net partly on M6
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm in_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 10000 40000
$encoder addPoint 20000 40000
$encoder end
write_db $::env(CASE_OUTPUT)
