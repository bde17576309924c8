# ---------------------------------------------------------------------------
# flat_timing_bad_names.sdc
# Functional constraints with an exception that matches nothing
# ---------------------------------------------------------------------------

source constraints/gahnite_rrc_func.sdc

# The exception names the coefficient registers as a netlist flattened by
# synthesis would (u_lane_0.coef_r). In the flat design they sit inside the
# lane instances (u_lane_0/coef_r), so the flat timing check must fail here.
set_multicycle_path 2 -setup -to [get_pins {u_lane_*.coef_r*/D}]
