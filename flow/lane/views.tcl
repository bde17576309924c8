# ---------------------------------------------------------------------------
# views.tcl
# Routed lane abstract and timing models for the top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing_view.tcl]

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

read_platform [list $view]
open_final_layout
write_block_view [design_entry {flow sdc}] ${design}_$view $views_dir/${design}_$view.lib
