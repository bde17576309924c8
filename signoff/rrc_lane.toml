# ---------------------------------------------------------------------------
# rrc_lane.toml
# Lane partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/rrc_lane.limits.toml"
design  = "designs/rrc_lane.json"

[files]
synth = "build/rrc_lane/1_synth.v"
odb   = "build/rrc_lane/7_final.odb"
gds   = "build/rrc_lane/7_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rrc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rrc_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, from the top's timing of the lane's neighbours
# ---------------------------------------------------------------------------

# Coefficient word from the bank west of the lane: 160 ps expected
[[timing.port]]
name     = "coef_data*"
modes    = ["func"]
input_ns = [0.0, 0.3]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Window, offset, valid and reset from spine registers
[[timing.port]]
name     = "win_*"
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "in_valid"
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "lane_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Samples to spine registers
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift, as the top gives it
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
