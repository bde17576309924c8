# ---------------------------------------------------------------------------
# pdn.tcl
# Lane power grid, rails to M5 straps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 2_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

define_pdn_grid -name lane -voltage_domains {CORE} -pins [list $strap_layer]
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $strap_layer]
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
