# ---------------------------------------------------------------------------
# clock_bad_delay.tcl
# Delays one register's clock by a buffer chain
# ---------------------------------------------------------------------------

# Forty buffers ahead of one clock pin add several hundred picoseconds,
# which breaks both the insertion delay and the skew limit.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y

for {set i 0} {$i < 40} {incr i} {
  set stage [odb::dbInst_create $block $buffer clock_bad_delay_$i]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $net
  set net [odb::dbNet_create $block clock_bad_delay_net_$i]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock of [$flop getName] delayed by 40 buffers"

write_db $::env(CASE_OUTPUT)
