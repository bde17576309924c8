# ---------------------------------------------------------------------------
# shift_hold.tcl
# Top shift-mode clock balance and hold repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]

# In shift mode scan_clk drives both clock trees through the two clock
# muxes, so paths between clk_sym and clk_core registers, which are
# asynchronous in func mode, are timed as paths of one clock. OpenSTA's
# sessions hold one mode, and swapping the SDC in a session crashed it, so
# shift mode has this session of its own, with the fast corner only, before
# the finishing session repairs func mode and routes the new cells.
#
# It runs twice, one corner a session: first at FF on the setup repair's
# database, then at SS on the result. Repaired at FF only, the scan input
# scan_in[17] still missed hold into the gearbox read pointer by 5.3 ps at
# SS and 4.0 ps at TT (the top's sign-off, run T11): its budget counts
# from the register nearest the mean arrival, and the capturing register's
# leaf is later than that by more at SS than at FF. TT lies between the
# two corners.
set shift_sdc constraints/gahnite_rrc_shift.sdc
set corner $::env(SHIFT_CORNER)
if {$corner eq "FF"} {
  set input_stage 7_0_setup_eco
  set output_stage 7_1_shift_hold_FF
} elseif {$corner eq "SS"} {
  set input_stage 7_1_shift_hold_FF
  set output_stage 7_1_shift_hold
} else {
  flow_error "SHIFT_CORNER must be FF or SS, not $corner"
}
open_top_checkpoint $input_stage [list $corner]
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_constraints [list $shift_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing

# Mean clock arrivals of the two trees' ordinary registers, with the SDC's
# derates, which scale both alike
proc shift_means {} {
  sta::worst_slack_cmd max
  return [domain_means]
}

# ---------------------------------------------------------------------------
# The two trees under scan_clk
# ---------------------------------------------------------------------------

# The clk_sym tree is short and its mux stands in the west strip, so under
# scan_clk its registers are clocked about 140 ps (FF) before the clk_core
# registers. Run T9 levelled the two trees with eleven delay buffers in
# front of the clk_sym mux's scan_clk input, balanced at FF. Those buffers
# scale more with the corner than the clk_core tree does, so at SS the
# clk_sym registers came 240 ps after the registers that the shift port
# budgets count from: hold from s_axis_* failed by 91.5 ps at SS, and the
# hold buffers put on those inputs cost func mode 260 ps of setup into
# s_axis_tready (the top's sign-off, run T9). The trees are now left
# apart. The paths between them end at the D pins of the synchronizers'
# first stages, which shift mode does not sample (the shift SDC takes
# their hold checks off), so hold repair below serves the scan paths.
set means [shift_means]
puts [format "Shift trees: clk_core mean %.1f ps, clk_sym mean %.1f ps at %s" \
  [dict get $means core] [dict get $means sym] $corner]

# The port budgets count from the register nearest the mean arrival, which
# the SDC finds when it is read, so it is read again on the routed trees.
read_constraints [list $shift_sdc]

# ---------------------------------------------------------------------------
# Hold in shift mode
# ---------------------------------------------------------------------------

set hold_margin_ps 6
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Shift hold at %s before repair: worst %.1f ps" $corner $worst_hold]

set before [lock_placed_cells]
if {$worst_hold < $hold_margin_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
}
global_connect
detailed_placement
unlock_cells
check_placement

# The nets of every new cell are listed for the finishing session, which
# routes them with its own and with those of the setup repair.
set touched {}
foreach name [read_net_list $build_dir/$input_stage.nets] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
set added [changed_cells $before]
set touched [signal_nets $added $touched]
write_net_list $build_dir/$output_stage.nets [dict keys $touched]
puts "Shift ECO at $corner: [llength $added] cells added, [dict size $touched] nets to route"

set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Shift hold at %s after repair, estimated on the new nets: worst %.1f ps" $corner $worst_hold]
save_checkpoint $output_stage
