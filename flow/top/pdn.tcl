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

# Lanes: their M5 straps are the supply pins, crossed by the M6 straps.
define_pdn_grid -name lanes -macro -cells [list $lane_module] -voltage_domains {CORE} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}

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

save_checkpoint 3_pdn
