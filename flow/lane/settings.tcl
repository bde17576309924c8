# ---------------------------------------------------------------------------
# settings.tcl
# Lane partition settings, by stage of the flow
# ---------------------------------------------------------------------------

set design       rrc_lane
set design_json  designs/rrc_lane.json
set parameters   {TAPS 12}
set flow_vts     {RVT LVT SLVT}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_logic_vt               LVT
set synth_flop_vt                RVT
set synth_clock_gate_min_flops   0
set abc_period_ps                1000

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core is sized from the synthesized area with scan flops, grown for the
# clock tree and timing repair, at the planned utilization. The routed lane of
# run L4 grew 7% from the scan netlist, so 8% is allowed. The height is the
# coefficient bank's, which stands beside the lane at the top level. The width
# is a multiple of 0.432 um, a whole number of sites and of M5 tracks. Core
# margins are left, bottom, right and top.
set floorplan_utilization  0.58
set floorplan_growth       1.08
set die_height             84.000
set die_width_step         0.432
set core_margins           {1.080 0.540 1.080 0.540}
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set tie_separation         2

# The coefficient bank's read data pins sit on M4 at a pitch of 0.288 um from
# y = 0.060 um, so coef_data[i] faces rd_out[i] of its bank across the gap.
set pin_plan {
  west  {layer M4 ports {coef_data*} start 0.060 pitch 0.288}
  north {layer M5 ports {scan_en scan_in* lane_rst_n in_valid win_offset* win_data* smp_valid smp_data* scan_out*} center {clk_lane}}
}
set pin_depth              0.096
set pin_corner_keepout     2.000
set top_signal_layer       M5
set top_supply_layer       M5
set macro_orientations     {}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_enable            scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_chains            2
set scan_exclude           {}
set scan_band_rows         8

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M1 and M2 rails under every row, M5 straps over the core. The M5 straps are
# the lane's supply pins, and the top joins them from M6.
set rail_width             0.018
set strap_layer            M5
set strap_width            0.120
set strap_spacing          0.072
set strap_pitch            5.400
set strap_offset           0.300

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density          0.60
set signal_layers          M2-M5
set clock_layers           M4-M5
set setup_margin_ps        20
