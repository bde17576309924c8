# ---------------------------------------------------------------------------
# place.tcl
# Lane placement, scan stitching and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 3_pdn
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy data

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
global_connect

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

stitch_scan_chains $scan_in_port $scan_out_port $scan_chains $scan_band_rows
estimate_parasitics -placement
check_stage global_place 0

# ---------------------------------------------------------------------------
# Electrical repair and legalisation
# ---------------------------------------------------------------------------

repair_design
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

apply_vt_policy timing
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
global_connect
detailed_placement
optimize_mirroring
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

close_stage place 4_place
