# ---------------------------------------------------------------------------
# floorplan_bad_scan.tcl
# Cuts the second scan chain after its first flop
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set head [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$head getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}
write_db $::env(CASE_OUTPUT)
