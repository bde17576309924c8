# ---------------------------------------------------------------------------
# timing_view_bad_model.tcl
# Lane timing view whose recheck is not the model's
# ---------------------------------------------------------------------------

# The recheck without derates runs at a 2% derate here, so its margins
# differ from write_timing_model's and the view writer must stop.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow timing_view.tcl]

rename unset_timing_derate unset_timing_derate_kit
proc unset_timing_derate {} {
  unset_timing_derate_kit
  set_timing_derate -late 1.02 -cell_delay
}

read_platform {SS}
open_final_layout
write_block_view [design_entry {flow sdc}] ${design}_SS $::env(CASE_OUTPUT)
