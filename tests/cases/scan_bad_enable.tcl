# ---------------------------------------------------------------------------
# scan_bad_enable.tcl
# Ties the scan enable of one flop low
# ---------------------------------------------------------------------------

# The chain still traces through every SI pin, so only the shift
# simulation can see that the flop captures D.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
    set flop $inst
    break
  }
}

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_bad_enable_tie]
set tie_net [odb::dbNet_create $block scan_bad_enable_low]
[$tie findITerm L] connect $tie_net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "scan enable of [$flop getName] tied low"

# Fill and taps of every threshold flavour have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CASE_OUTPUT)
