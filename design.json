{
  "top": "gahnite_rrc",
  "files": [
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_clock_mux.sv",
    "rtl/rrc_sync.sv",
    "rtl/rrc_reset_sync.sv",
    "rtl/rrc_fifo_ram.sv",
    "rtl/rrc_axis_fifo.sv",
    "rtl/rrc_parser.sv",
    "rtl/rrc_dwell_seq.sv",
    "rtl/rrc_beam_table.sv",
    "rtl/rrc_coef_bank.sv",
    "rtl/rrc_gearbox.sv",
    "rtl/rrc_phase_acc.sv",
    "rtl/rrc_window.sv",
    "rtl/rrc_sample_out.sv",
    "rtl/rrc_lane_adder.sv",
    "rtl/rrc_lane_tap.sv",
    "rtl/rrc_lane.sv",
    "rtl/gahnite_rrc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_sym", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_sym_n", "active": "low", "sync": false}],
  "bench": {"top": "gahnite_rrc_tb", "files": ["tb/gahnite_rrc_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30,
            "plusargs": ["+test=workload", "+test=idle", "+test=rate_1g0", "+test=rate_2g0", "+test=hops",
                         "+test=config", "+test=descriptors", "+test=reset_core +seed=1", "+test=reset_sym +seed=2",
                         "+test=reset_min +seed=1", "+test=reset_min +seed=2", "+test=reset_min +seed=3"]},
  "spec": "doc/specification.rst",
  "model": "model/rrc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "rrc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/gahnite_rrc_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
