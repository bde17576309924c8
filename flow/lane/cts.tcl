# ---------------------------------------------------------------------------
# cts.tcl
# Lane clock tree and timing repair after it
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

open_checkpoint 4_place
read_constraints [design_entry {flow sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_vt_policy data

# ---------------------------------------------------------------------------
# Port buffers and scan enable
# ---------------------------------------------------------------------------

# Every switching port meets a buffer
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Case analysis holds the scan enable constant in both modes, so repair
# leaves all of its loads on the port. It is released for one repair, which
# builds the enable's buffer tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers, while the tree routes on M4 and M5 (19 ohm/um). Estimated on M5,
# the tree needs fewer levels and its insertion delay stays short.
set_wire_rc -clock -layer M5

set tree_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
unset_dont_use [get_lib_cells $tree_buffers]

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Propagated clock
# ---------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the clock is propagated
# and the port budgets count from the register nearest the mean arrival.
# Parasitics come first, because that register is chosen from the
# latencies at the time of reading.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [design_entry {flow sdc}]

# Tree report by corner
set tree_report $build_dir/reports/5_cts_tree.rpt
report_clock_tree $tree_report {SS FF}
puts [exec cat $tree_report]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Dont-use marks only accumulate, so the SLVT cells that the data policy
# barred are released first and the timing policy then bars what it must.
unset_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
apply_vt_policy timing

# Hold is repaired at both corners with 6 ps to spare, because hold inside
# the lane reads 4 to 6 ps worse in flat timing of the whole chip.
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
repair_timing -hold -hold_margin 6 -max_buffer_percent 20

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

close_stage cts 5_cts
