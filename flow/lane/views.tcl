# ---------------------------------------------------------------------------
# views.tcl
# Routed lane abstract and timing models for the top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# One view per session, because with several corners loaded every model
# takes the slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_platform {SS}
  read_db $build_dir/7_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# The models carry the routed tree's latency and the extracted wires, and
# the SDC is read without its driving cell, which write_timing_model would
# count into every arc.
read_platform [list $view]
read_db $build_dir/7_final.odb
set_layer_parasitics
read_spef $build_dir/7_final.spef
set ::timing_view 1
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
