# ---------------------------------------------------------------------------
# rrc_lane_func.sdc
# Lane partition constraints, functional mode
# ---------------------------------------------------------------------------

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk_lane -period 1000 [get_ports clk_lane]
set_clock_uncertainty -setup 30 [get_clocks clk_lane]
set_clock_uncertainty -hold 8 [get_clocks clk_lane]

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

# Functional mode holds the scan enable low, so scan flops load D.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the lane registers.
#
# coef_data: the coefficient bank is clocked 100 ps ahead of the lane
# registers, and its read data appear 240 ps after its clock (218 ps typical
# access time, derated by 10% for a typical-only view). The bank stands a few
# microns west of these pins, so the word arrives about 160 ps after the mean
# lane clock. The budget of 300 ps leaves the rest of the cycle to the lane.
#
# win_data, win_offset, in_valid, lane_rst_n: launched by top registers in the
# spine beside the north edge, clock-to-output and repeaters within 400 ps.
#
# smp_data, smp_valid: captured by top registers in the spine, which are
# given 500 ps from these pins.
#
# Hold budgets are 0 on every port.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_lane]

set coefficient_inputs [get_ports coef_data*]
set spine_inputs       [get_ports {win_data* win_offset* in_valid lane_rst_n}]
set scan_inputs        [get_ports {scan_in* scan_en}]
set sample_outputs     [get_ports {smp_data* smp_valid}]
set scan_outputs       [get_ports scan_out*]

set_input_delay  {*}$outside -max 300 $coefficient_inputs
set_input_delay  {*}$outside -min 0   $coefficient_inputs
set_input_delay  {*}$outside -max 400 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 500 $sample_outputs
set_output_delay {*}$outside -min 0   $sample_outputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
