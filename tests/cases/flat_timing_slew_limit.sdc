# ---------------------------------------------------------------------------
# flat_timing_slew_limit.sdc
# Functional constraints with a transition limit below any slew
# ---------------------------------------------------------------------------

source constraints/gahnite_rrc_func.sdc

# No pin of the design switches within 1 ps, so the flat timing check must
# fail on its electrical limits here while every slack stays as it was.
set_max_transition 1 [current_design]
