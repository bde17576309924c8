# ---------------------------------------------------------------------------
# lane_views.tcl
# Placed lane abstract and timing models for early top checks
# ---------------------------------------------------------------------------

# Runs at the lane level (LEVEL=lane) on the lane's placed database, so that
# the top's constraints can be checked before the lane is routed. The views
# go to this run's own build folder. Clocks are ideal, so the models carry
# no tree latency, and the full flow uses the routed lane's views instead.

source [file join [file dirname [info script]] .. common.tcl]

set view     $::env(VIEW)
set database $::env(LANE_DB)
file mkdir $build_dir/logs

# One view per session, because with several corners loaded every model
# takes the slow corner's clock-to-output.
if {$view eq "lef"} {
  read_platform {SS}
  read_db $database
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit
}

read_platform [list $view]
read_db $database
set_layer_parasitics
set ::timing_view 1
read_constraints [design_entry {flow sdc}]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
