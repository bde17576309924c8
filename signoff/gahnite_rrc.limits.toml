# gahnite_rrc: top-level limits from the specification

kind  = "block"
kit   = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0                 # clk_sym to clk_core pointers and reset bridge

# Core clock and the eight root-gated lane clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_lane*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Framer symbol clock
[[timing.clock]]
name           = "clk_sym"
modes          = ["func"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

# Scan shift clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.048]

# Symbol interface
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Superframe time
[[timing.port]]
name      = "sf_time*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Samples to the serializer
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Other functional ports: clocks, status, test pins held by case analysis
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Macro power for the static drop
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_64x256 = 4.0, fakeregfile_64x64 = 2.0 }

# Throughput and hop guard time, from the testbench's FIGURE lines
[[goal]]
figure = "bench_sample_rate_gsps"
min    = 8.0

[[goal]]
figure = "bench_underrun_cycles"
max    = 0

[[goal]]
figure = "bench_max_dwell_start_cycles"
max    = 16

# Outline at the 52% top utilization, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 95000
