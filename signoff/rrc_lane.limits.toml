# rrc_lane: lane partition limits from the specification

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # lane share of the 3% static drop per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Lane clock, functional
[[timing.clock]]
name           = "clk_lane"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.048]

# Outline at the 58% lane utilization, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 3800
