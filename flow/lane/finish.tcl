# ---------------------------------------------------------------------------
# finish.tcl
# Lane hold fix, fill, checks, parasitics, netlist and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 6_route
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy timing

# ---------------------------------------------------------------------------
# Hold on extracted parasitics
# ---------------------------------------------------------------------------

# The estimates before routing place the tree's skew a few picoseconds away
# from the extraction, so hold is checked again on the extracted wires. The
# last hold buffers go in with every other cell locked, and only their nets
# are routed again.
set hold_margin_ps 6
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold on extracted parasitics: worst %.1f ps" $worst_hold]

if {$worst_hold < $hold_margin_ps} {
  set before [lock_placed_cells]
  set_global_routing_layer_adjustment M2-M5 0.25
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin_ps
  global_connect
  detailed_placement

  # Nets of the new buffers lose their wires
  set buffers [changed_cells $before]
  unlock_cells
  set touched [signal_nets $buffers]
  remove_wires $touched
  puts "Hold: [llength $buffers] buffers, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_hold.rpt

  route_in_detail 7_hold
  check_detailed_route 7_hold " after the hold fix"
}

# ---------------------------------------------------------------------------
# Fill and final checks
# ---------------------------------------------------------------------------

fill_rows
check_stage final 1

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_final_layout

# ---------------------------------------------------------------------------
# Parasitics and final timing
# ---------------------------------------------------------------------------

# Extraction annotates one corner, so the SPEF is read back for both
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_final.spef
}

# Reference register chosen again on the final wires
read_constraints [design_entry {flow sdc}]
report_stage 7_final

# ---------------------------------------------------------------------------
# Clock, area and Vt figures
# ---------------------------------------------------------------------------

# Latency and skew are reported without the OCV derates, which would
# otherwise widen every spread by 10% of the latency
unset_timing_derate
set figures $build_dir/reports/7_final_figures.rpt
report_clock_tree $figures {SS FF}
write_cell_figures $figures
puts [exec cat $figures]

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

write_final_gds {} {}

# Signal layers M2 to M5
write_picture {20 0x4a78d0 30 0x3aa050 40 0xe09030 50 0xc03030} 500 846
