# ---------------------------------------------------------------------------
# pdn.tcl
# Top power grid, rails to M7 straps, lane and SRAM joins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

open_top_checkpoint 2_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

proc strap {grid layer plan} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $plan width] \
    -spacing [dict get $plan spacing] -pitch [dict get $plan pitch] -offset [dict get $plan offset]
}

define_pdn_grid -name top -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
strap top M5 $m5_strap
strap top M6 $m6_strap
strap top M7 $m7_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Lanes: their M5 straps are the supply pins, crossed by M6 straps about
# the centre row. pdngen measures a macro grid's offset to the centre of
# its first strap, VSS, from the macro's lower edge.
set lane_master [[ord::get_db] findMaster $lane_module]
set lane_centre [expr {[$lane_master getHeight] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair_step   [expr {[dict get $lane_m6_strap width] + [dict get $lane_m6_strap spacing]}]
set lane_pitch  [dict get $lane_m6_strap pitch]
dict set lane_m6_strap offset [format %.3f [expr {fmod($lane_centre - $pair_step / 2, $lane_pitch)}]]

define_pdn_grid -name lanes -macro -cells [list $lane_module] -voltage_domains {CORE} \
  -halo {0.5 0.5 0.5 0.5}
strap lanes M6 $lane_m6_strap
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: their M4 supply pins are crossed by the M5 straps of the core grid.
define_pdn_grid -name srams -macro -cells $kit_macros -voltage_domains {CORE} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    flow_error "power grid of $net is not connected"
  }
}

# Nearest M6 strap of each net to each lane's centre row
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach lane [macros_of $lane_module] {
  set box [$lane getBBox]
  set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  foreach net {VSS VDD} {
    set nearest 1e9
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
        if {[$shape xMax] / double($dbu) < $x_min || [$shape xMin] / double($dbu) > $x_max} continue
        set distance [expr {abs(([$shape yMin] + [$shape yMax]) / 2.0 / $dbu - $row_y)}]
        set nearest [expr {min($nearest, $distance)}]
      }
    }
    puts [format "Lane %-8s %s M6 strap %.3f um from the centre row" [$lane getName] $net $nearest]
    if {$nearest > $lane_centre_reach} {
      flow_error [format "no %s M6 strap within %.3f um of the centre row of %s" $net $lane_centre_reach [$lane getName]]
    }
  }
}

save_checkpoint 3_pdn
