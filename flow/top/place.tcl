# ---------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]

open_top_checkpoint 3_pdn
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy data

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
global_connect

# ---------------------------------------------------------------------------
# Scan chains and ties
# ---------------------------------------------------------------------------

stitch_top_chains $scan_in_port $scan_out_port $scan_first_chain $scan_domains $scan_band_rows

repair_ties
global_connect

estimate_parasitics -placement
check_stage global_place 0

# ---------------------------------------------------------------------------
# Electrical repair and legalisation
# ---------------------------------------------------------------------------

repair_design
global_connect
detailed_placement -max_displacement $legalise_displacement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# SLVT is released here only, so that it goes where paths need it
apply_vt_policy timing
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
global_connect
detailed_placement -max_displacement $legalise_displacement
check_placement
optimize_mirroring

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

close_stage place 4_place
