{
  "top": "rrc_lane",
  "files": ["rtl/rrc_lane_adder.sv", "rtl/rrc_lane_tap.sv", "rtl/rrc_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk_lane", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": true},
  "bench": {"top": "rrc_lane_tb", "files": ["tb/rrc_lane_tb.sv"], "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=random +seed=1", "+test=random +seed=2", "+test=saturate +seed=3", "+test=targets +seed=4",
                         "+test=offsets +seed=5", "+test=reset +seed=6"]},
  "spec": "doc/specification.rst",
  "model": "model/rrc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/rrc_lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
