# ---------------------------------------------------------------------------
# gahnite_rrc_func.sdc
# Top-level constraints, functional mode
# ---------------------------------------------------------------------------

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sym  -period 1600 [get_ports clk_sym]

for {set lane 0} {$lane < 8} {incr lane} {
  # Lane clock, defined at its root gate so that the lane views are timed against it
  create_generated_clock -name clk_lane$lane -combinational -master_clock clk_core \
    -source [get_pins u_root_gate_$lane.u_icg/CLK] [get_pins u_root_gate_$lane.u_icg/GCLK]
}

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_lane*}]
set_clock_uncertainty -setup 48 [get_clocks clk_sym]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Functional mode: the clock muxes pass clk_core and clk_sym
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops load D and the root gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
# Symbol interface, clk_sym
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival clk_sym]

set symbol_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set symbol_outputs [get_ports s_axis_tready]

set_input_delay  {*}$sym_outside -max 720 $symbol_inputs
set_input_delay  {*}$sym_outside -min 0   $symbol_inputs
set_output_delay {*}$sym_outside -max 720 $symbol_outputs
set_output_delay {*}$sym_outside -min 0   $symbol_outputs

# Scan chain 16 runs through the clk_sym flops, so its pins are timed
# against clk_sym. Every other chain runs through clk_core or a lane.
set sym_scan_inputs  [get_ports {scan_in[16]}]
set sym_scan_outputs [get_ports {scan_out[16]}]

set_input_delay  {*}$sym_outside -max 500 $sym_scan_inputs
set_input_delay  {*}$sym_outside -min 0   $sym_scan_inputs
set_output_delay {*}$sym_outside -max 500 $sym_scan_outputs
set_output_delay {*}$sym_outside -min 0   $sym_scan_outputs

# ---------------------------------------------------------------------------
# Core interfaces, clk_core
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 16} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

set time_inputs    [get_ports sf_time*]
set test_inputs    [get_ports [concat scan_clk scan_en test_mode $core_scan_inputs]]
set sample_outputs [get_ports {smp_data* smp_valid}]
set status_outputs [get_ports [concat stat_* $core_scan_outputs]]

set_input_delay  {*}$core_outside -max 500 $time_inputs
set_input_delay  {*}$core_outside -min 0   $time_inputs
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0   $sample_outputs
set_output_delay {*}$core_outside -max 500 $status_outputs
set_output_delay {*}$core_outside -min 0   $status_outputs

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
# Crossings between clk_sym and clk_core
# ---------------------------------------------------------------------------

# Every crossing lands on the first stage of a two-stage synchronizer in the
# FIFO. Each bound keeps the bits of one word within one clk_core cycle of
# each other, so that the synchronizer sees at most one bit change at a time.
# Hold is not checked on them, because the synchronizer resolves a capture
# in any cycle.

proc first_stage {synchronizer} {
  return [get_cells u_axis_fifo.$synchronizer.first_stage*]
}

set publish_gray [first_stage u_publish_gray_to_core]
set read_gray    [first_stage u_read_gray_to_sym]

# Write pointer, Gray coded, published at a matching tlast
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sym] -to $publish_gray
# Write pointer, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_sym] -to $publish_gray
# Read pointer, Gray coded, back to the clk_sym side for the full flag
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $read_gray
# Read pointer, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $read_gray

set sym_state  [first_stage u_sym_state_to_core]
set core_state [first_stage u_core_state_to_sym]

# FIFO reset flag of the clk_sym side, held until the core side has seen it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sym] -to $sym_state
# FIFO reset flag of the clk_sym side, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_sym] -to $sym_state
# FIFO reset flag of the clk_core side, held until the symbol side has seen it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_state
# FIFO reset flag of the clk_core side, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $core_state

set sym_reset  [first_stage u_sym_reset_to_core]
set core_reset [first_stage u_core_reset_to_sym]

# Reset bridge: the released clk_sym reset enters the core side's FIFO reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sym] -to $sym_reset
# Reset bridge into clk_core, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_sym] -to $sym_reset
# Reset bridge: the released clk_core reset holds s_axis_tready low
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_reset
# Reset bridge into clk_sym, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $core_reset

set drop_toggle [first_stage u_drop_toggle_to_core]

# Packet drop, one toggle per dropped packet
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sym] -to $drop_toggle
# Packet drop, resolved by its synchronizer
set_false_path -hold -from [get_clocks clk_sym] -to $drop_toggle
