# ---------------------------------------------------------------------------
# integration_no_pins.tcl
# Removes the pins of every signal port
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
    incr removed
  }
}
puts "$removed signal pins removed"
write_db $::env(CASE_OUTPUT)
