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

# Global-route estimates read the window nets to the lanes up to 20% faster
# than sign-off's extraction at SS, where 57 pins stood 1 to 61 ps over the
# 320 ps slew limit (the top's sign-off, run T9), so the repair keeps 20%
# in hand.
repair_design -slew_margin 20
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

# The band between a lane's edge and the first row of the spine holds no
# cells, and the global router ran window nets along its lowest M2 track.
# A via up from that track ends its M3 enclosure 13 nm from the M3
# blockage of the lane's abstract, which runs flush to the lane's edge, and
# run T10 kept such a violation from the eighth to the fiftieth pass. That
# track is blocked along each lane's edge on the spine.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m2 [[$block getTech] findLayer M2]
set track [expr {round(0.045 * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_module} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMax] : [$box yMin] - $track}]
  odb::dbObstruction_create $block $m2 [$box xMin] $edge [$box xMax] [expr {$edge + $track}]
}

detailed_route \
  -output_drc $build_dir/reports/6_route_drc.rpt \
  -output_maze $build_dir/logs/6_route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 16 \
  -verbose 1
save_checkpoint 6_2_detail_route
