# ---------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing on M1 to M7
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]

open_top_checkpoint 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Over the lanes only M6 and M7 are free, and the buses to the lanes
# crowd M6 between its straps, so M6 and M7 keep their full capacity. With
# 0.25 below and 0.10 on M6 and M7, 154 gcells overflowed, 113 of them on
# M6 over the lane rows and 30 on M4.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/6_congestion.rpt \
  -verbose

# ---------------------------------------------------------------------------
# Timing repair on global route parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
apply_vt_policy timing

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp

global_route -start_incremental
global_connect
detailed_placement -max_displacement $legalise_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 6_1_global_route
save_checkpoint 6_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/reports/6_route_drc.rpt \
  -output_maze $build_dir/logs/6_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set channel [open $build_dir/reports/6_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Detailed route: $violations violations"
if {$violations} {
  write_db $build_dir/6_route_failed.odb
  flow_error "detailed route left $violations violations (see reports/6_route_drc.rpt)"
}

# The kit gives no antenna rules, so this check finds nothing by design. It
# runs to show that no rule was read.
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

save_checkpoint 6_route

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Extracted after the database is saved, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
