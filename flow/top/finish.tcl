# ---------------------------------------------------------------------------
# finish.tcl
# Top hold repair and routing of the earlier sessions' cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# One corner only, the fast one. With both loaded, OpenSTA gives the lane
# clocks, which are generated at the root gates, the fast corner's latency
# at the slow corner too, and hold repair then chased 3,345 false misses of
# up to 240 ps at the lane pins.
# A detailed route stopped on DRT-1231 lists its pins, and make runs the
# stage again (record_access_pins in eco_route.tcl).
set access_file $build_dir/eco/finish_access_pins.txt
set access_pins [read_access_pins $access_file]
record_access_pins $access_file

open_top_checkpoint 7_1_shift_hold {FF}
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing

# ---------------------------------------------------------------------------
# Hold on extracted parasitics
# ---------------------------------------------------------------------------

# The margin covers the change between the route's extraction and the
# final one, after the ECO nets are routed: with 6 ps, one path from the
# accumulator group into lane_phase missed by 24.9 ps at FF in sign-off
# (run T9).
set hold_margin_ps 20
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on extracted parasitics: worst %.1f ps" $worst_hold]

set before [lock_placed_cells]
start_eco_route
set touched [renew_nets [read_net_list $build_dir/7_1_shift_hold.nets]]
set touched [access_pin_nets $access_pins $access_file $touched]
if {[llength $access_pins]} {
  puts "Finish: nets on [llength $access_pins] pin(s) without access in an earlier run are routed again"
}
if {$worst_hold < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
}
finish_eco_route $before $touched 7_2_finish
check_placement

# ---------------------------------------------------------------------------
# Database and parasitics
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_checkpoint 7_2_finish
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_finish.spef
read_spef $build_dir/7_2_finish.spef
read_constraints [design_entry {flow sdc}]
report_stage 7_2_finish
