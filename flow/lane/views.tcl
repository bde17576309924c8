# ---------------------------------------------------------------------------
# views.tcl
# Placed lane abstract and timing models for the top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# One view per session, because with several corners loaded every model
# takes the slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_platform {SS}
  read_db $build_dir/4_place.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

read_platform [list $view]
read_db $build_dir/4_place.odb
set_layer_parasitics
set ::timing_view 1
read_constraints [design_entry {flow sdc}]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
