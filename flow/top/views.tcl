# ---------------------------------------------------------------------------
# views.tcl
# Top abstract, timing models and clock arrivals
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing_view.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] .. .. scripts skew_schedule.tcl]

# One view per session, because with several corners loaded every model
# takes the slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_platform {SS}
  read_macro_views {SS} 0
  read_db $build_dir/7_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

read_platform [list $view]
read_macro_views [list $view] 0
open_final_layout
write_block_view [design_entry {flow sdc}] ${design}_$view $views_dir/${design}_$view.lib

# ---------------------------------------------------------------------------
# Clock arrivals for the schedule table
# ---------------------------------------------------------------------------

# Read with the driving cell and without the OCV derates, so that each
# arrival is the tree's own delay at this corner.
unset ::timing_view
read_constraints [design_entry {flow sdc}]
unset_timing_derate
sta::worst_slack_cmd max

set reference [ordinary_registers [clock_root u_clk_mux_core.u_mux]]
set arrivals $build_dir/reports/7_arrivals_$view.tsv
file delete $arrivals
write_schedule_arrivals $arrivals $view $reference [dict get $lane_libs $view]
puts "Arrivals: [llength $reference] ordinary registers, written to $arrivals"
