# ---------------------------------------------------------------------------
# gahnite_rrc_shift.sdc
# Top-level constraints, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 48 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they are derated by 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: both clock muxes pass scan_clk to the clk_core and clk_sym trees
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads SI and every root gate is held open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_load 10 [all_outputs]

# Transition limit at every pin, the kit's 320 ps. The kit's cells carry it
# in their Liberty, but a lane view's pins carry none, so without this line
# neither the flow's repair nor sign-off sees the slew that a top net brings
# to the lane cells behind a lane pin. On run T18's layout flat timing read
# up to 417.8 ps at SS at the hold buffers behind lane_rst_n and win_data in
# lanes 2, 3, 6 and 7, over the kit's limit at 28 pins.
set_max_transition 320 [current_design]

# Timing views are written without a driver, because write_timing_model
# would fold its delay into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tester gives every port 4.0 ns of the 10 ns shift cycle. The functional
# clock pins are inputs of the clock muxes here, which pass nothing from them.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set data_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast sf_time* clk_core clk_sym
                             scan_en test_mode scan_in*}]

set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_sym_n}]

# Both resets are asserted asynchronously and reach only reset synchronizers,
# so their delay is bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The synchronizers resolve a release in any cycle, so removal is not checked.
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------------------
# Synchronizer inputs
# ---------------------------------------------------------------------------

# Shift mode: scan_en holds every scan flop on SI, so the D pin of each
# synchronizer's first stage, where every path between the clk_sym and
# clk_core registers ends, is not sampled. The scan flop's Liberty view
# gives D a hold check without a condition beside its !SE ones, so the
# timer checks it anyway; under scan_clk the clk_sym registers are clocked
# about 170 ps before the clk_core ones, and those checks missed by up to
# 137 ps at FF (run T10). The scan shift simulation of the final netlist
# shifts a random pattern through every chain, these first stages among
# them, with their D pins driven by registers that shift too, and any
# first stage that took D in place of SI would break its chain.
set_false_path -hold -to [get_pins {u_axis_fifo.*first_stage*/D}]
