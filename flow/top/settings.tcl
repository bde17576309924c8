# ---------------------------------------------------------------------------
# settings.tcl
# Top-level settings, by stage of the flow
# ---------------------------------------------------------------------------

set design       gahnite_rrc
set design_json  design.json
set parameters   {}
set flow_vts     {RVT LVT SLVT}

# ---------------------------------------------------------------------------
# Macros and lane views
# ---------------------------------------------------------------------------

set kit_macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}

# The lane flow writes its abstract and one timing view per corner.
set lane_views   build/rrc_lane/views
set lane_module  rrc_lane
set lane_lef     $lane_views/rrc_lane.lef
set lane_libs    [dict create SS $lane_views/rrc_lane_SS.lib FF $lane_views/rrc_lane_FF.lib]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_logic_vt               LVT
set synth_flop_vt                RVT
set synth_clock_gate_min_flops   0
set synth_blackboxes             [list $lane_module]
set abc_period_ps                1000

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline was fixed at RTL freeze, within the specification's 95,000
# um2. The floorplan stops if the synthesized cells with scan flops, grown
# by 60% for taps, repair, the clock tree and hold buffers, would fill the
# core beyond the planned utilization and its tolerance.
set die_size               {433.080 218.970}
set floorplan_utilization  0.52
set utilization_tolerance  0.03
set floorplan_growth       1.60
set core_margins           {2.160 2.160 2.160 2.160}

# Lane array: two rows of four columns, each column a coefficient bank and
# its lane, flush with the top and the east strip of the core.
set array_columns          4
set spine_height           10.800
set coef_gap               2.880
set lane_gap               1.000
set east_strip             10.800

# Least widths of the strips that hold the top's own logic
set west_strip_min         60.000
set south_strip_min        20.000

# West strip, from the west edge of the core and the west edge of the array
set fifo_offset            20.000
set fifo_gap               1.080
set table_offset           30.000

# Pin tracks are 0.048 um apart on M4 and M5, from 0.012 um. Lane pins sit
# on the same pitch, so lane origins keep to it.
set macro_pitch            0.048
set max_channel            12.000

# Rows stop 1.5 um short of a macro's sides, so that none is left in the
# channel between a bank and its lane.
set macro_halo             {1.500 1.000}

# Lower row lanes R0 with their banks mirrored, so that each bank's read
# data pins face its lane's coefficient pins. The upper row is the lower row
# flipped about the spine.
set macro_orientations {}
for {set lane 0} {$lane < 2 * $array_columns} {incr lane} {
  set lower [expr {$lane < $array_columns}]
  dict set macro_orientations u_lane_$lane          [expr {$lower ? "R0" : "MX"}]
  dict set macro_orientations u_coef_bank_$lane.*   [expr {$lower ? "MY" : "R180"}]
}
dict set macro_orientations u_beam_table.*          MY
dict set macro_orientations u_axis_fifo.*           R0

set pin_plan {
  west  {layer M4 ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready clk_sym rst_sym_n}}
  east  {layer M4 ports {smp_data* smp_valid}}
  south {layer M5 ports {sf_time* stat_* clk_core rst_core_n test_mode scan_clk scan_en scan_in* scan_out*}}
}
set pin_depth              0.192
set pin_corner_keepout     5.000
set clock_pin_window       2.000
set top_signal_layer       M7
set top_supply_layer       M7

set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set tie_separation         2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 15 run through the lanes, two each. The top's own flops form
# chains 16 to 19: chain 16 takes the clk_sym domain and chains 17 to 19 the
# clk_core domain, each domain found by the clock mux at its root.
set scan_enable            scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_chains            4
set scan_first_chain       16
set scan_domains           {u_clk_mux_sym.* 1 u_clk_mux_core.* 3}

# The reset synchronizers clear asynchronously, which no scan flop can. Their
# last stages take the names of the resets that they drive.
set scan_exclude           {u_rst_sync_core.* u_rst_sync_sym.* core_rst_n$* sym_rst_n$*}
set scan_band_rows         40

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M1 and M2 rails under every row, M5 straps over the cells and SRAMs, M6
# straps over the core, M7 straps as the supply pins. The SRAMs' M4 pins
# join the M5 straps.
set rail_width             0.018
set m5_strap               {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap               {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set m7_strap               {width 0.544 spacing 0.160 pitch 10.800 offset 2.000}

# Lanes have M6 straps of their own across their M5 straps, placed so that
# one VSS and one VDD strap lie within 0.2 um of the lane's centre row.
# The static drop analysis draws each lane's power at that row, and with
# the core's straps 2.7 um away the lower lanes of run T23 read 2.02%.
set lane_m6_strap          {width 0.288 spacing 0.096 pitch 5.400}
set lane_centre_reach      0.200

# V6 cuts must stand 45 nm apart, and pdngen's default arrays leave 34 nm.
set m6_m7_cut_pitch        0.078

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The lanes route up to M5, so buses to and from them cross over on M6 and
# M7. Clock nets stay on M4 and above for their lower resistance.
set place_density          0.60
set signal_layers          M2-M7
set clock_layers           M4-M7
set setup_margin_ps        20

# Repair buffers on the buses over the array can land on a lane, up to half
# a lane's width or height from the nearest free row.
set legalise_displacement  {60 50}

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Detailed routing of the top took 20 minutes a pass on 4 threads (run T7).
# Top sessions use 8, pinned so that each run repeats exactly.
set top_threads            8
