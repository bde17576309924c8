# ---------------------------------------------------------------------------
# route.tcl
# Lane global and detailed routing on M1 to M5
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The SDC is read ahead of the router only to name the clock nets, which
# then keep to the clock layers
read_constraints [design_entry {flow sdc}]

set_global_routing_layer_adjustment M2-M5 0.25
route_globally

# ---------------------------------------------------------------------------
# Timing repair on global route parasitics
# ---------------------------------------------------------------------------

# Read again with the tree built, so that the port budgets count from the
# register nearest the mean arrival over the globally routed tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
apply_vt_policy timing

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_timing -hold -hold_margin 6 -max_buffer_percent 20

# Legalize and route the changed nets
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 6_1_global_route
save_checkpoint 6_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

route_in_detail 6_route -drc_report_iter_step 5
check_detailed_route 6_route

save_checkpoint 6_route

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extracted after the database is saved, because extraction drops the
# router's patches and breaks the wires for a later run of the router.
# The finishing stage checks hold on these parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
