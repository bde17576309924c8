# ---------------------------------------------------------------------------
# cell_use_bad.tcl
# Hold buffers over 10% of area, 40% SLVT
# ---------------------------------------------------------------------------

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells
set cells {}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  lappend cells $inst
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}

# Buffers named as hold repair names them, to 11% of the area after
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set count [expr {int(ceil(0.11 * $area / (0.89 * $buffer_area)))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer hold_case$i
}

# Two cells in five to their SLVT twins
set swapped 0
foreach inst $cells {
  if {$swapped >= 0.4 * ([llength $cells] + $count)} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$count hold buffers added, $swapped cells swapped to SLVT"

write_db $::env(CASE_OUTPUT)
