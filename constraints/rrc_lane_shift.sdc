# ---------------------------------------------------------------------------
# rrc_lane_shift.sdc
# Lane partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk_lane]
set_clock_uncertainty -setup 48 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop loads SI.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_load 10 [all_outputs]

# The timing views are written without a driver, because write_timing_model
# would fold its delay into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The top gives every port 4.0 ns of the 10 ns shift cycle, and the lane
# keeps that budget at its own pins.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
