# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed lane partition, run L5](runs/rrc_lane_layout.png)

![Routed top, run T9: M2 grey, M4 orange, M6 green, M7 blue](runs/gahnite_rrc_layout.png)

**Status: not signed off.** The lane partition `rrc_lane` gives SIGNOFF
PASS and meets every target of its own (run L5). The top `gahnite_rrc` was
routed to GDS on the signed-off lane in run T9, with clean detailed routing
and LVS, and its full sign-off run failed on timing, electrical limits, a
scan chain end, and gate-level simulation. The gate-level miss came from
the RTL (section "What is closed and what is open"), which changed after
run T9, so the top is being rebuilt as run T10. Run T10 is placed and
globally routed, and its detailed route stopped on M3 spacing at the edge
of one lane (record "Run T10"). The top figures below are therefore run T9's,
from the RTL before that change. Each miss
is listed with its figure in `signoff/pending`, and the top's records in
`runs/` give the diagnosis.

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T9 are from the sign-off run and the project's scripts on the final
layout. The commit is the one that landed the figure's flow or bench.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | -112.8 ps (signoff, s_axis_tdata to s_axis_tready), 24 endpoints; missed | L5 d12ae6b, T9 fc6902a |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | -24.9 ps FF func, -91.5 ps SS shift (signoff); missed | L5, T9 |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | mean 560.0 ps, latest register 632.4 ps; missed | L5, T9 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 181.9 ps, clk_sym 51.7 ps (own script, early against late arrivals); missed | L5, T9 |
| Skew schedule within 15 ps at SS | 15 ps | . | 6 of 8 groups off by 1.6 to 34.3 ps; missed | T9 |
| Hold buffers | 8% lane, 10% top | 3.96% | 4.90% | L5, T9 |
| SLVT cells | 35% | 0% | 0.42% | L5, T9 |
| Idle over full-load standard-cell power | 15% | . | 6.48% (own script, flat final netlists; 7.14 over 110.15 mW) | T9 |
| Utilization | 58% lane, 52% top | 57.7% | 51.1% (own script; 50.9% in the flow's figure) | L5, T9 |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T9 |
| Outline | about 2:1 | 44.93 x 84 um | 433.30 x 218.97 um (1.98:1) | L5, T9 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 | L5, T9 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.90% VSS, 1.77% VDD (signoff) | L5, T9 |
| DRC and LVS | clean | clean (signoff) | clean (signoff, DRC on 194 of 968 windows) | L5, T9 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 24,712 standard cells | L1 ca54b58, T9 |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches | e91ad2c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 20 of 20 | e91ad2c |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every RTL run passes), the full RTL, the lane
taken to GDS and signed off, the top taken to GDS with clean routing and
LVS, and the project's own checks (scan shift, four-state, cell use, clock,
floorplan figures, flat timing, idle ratio, skew schedule), each seen to
fail on a bad input and each run on the final layouts.

Open, with figures in `signoff/pending`:

- Gate-level simulation of the top failed on run T9's netlists from the
  all-ones and some random starts. `s_axis_tready` could read 1 at the
  first `clk_sym` edge of the power-up reset, so the first header beat was
  taken and lost. The RTL now masks the ready register with the `clk_sym`
  reset synchronizer, which clears without a clock, and the RTL bench and
  the synthesized netlist of run T10 pass every run from every start. The
  item stays open until the final netlist of run T10 passes.
- Top timing: setup at the symbol input into `s_axis_tready` and into
  bank 7, func hold at `lane_phase`, and shift-mode hold at the FIFO.
- The skew schedule, insertion and skew miss at the top: the schedule was
  trimmed on the route's extraction and the final extraction moved the
  tree's mean by 36 ps.
- Scan chain 16 ends on a synchronizer's first stage (crossings).
- Slew on the `test_mode` net, which no repair buffers because case
  analysis holds it.
- Detailed routing of run T10 stopped with one to three M3 spacing
  violations against the abstract of `u_lane_1` along the spine. The
  route stage now blocks the M2 track that caused them and repairs what is
  left in a session of its own (record "Run T10"); it has not run in full
  since, and every later stage of run T10 waits on it.
- Mutants 3 and 14 of the top survive; no legal port sequence reaches them
  (reasons in Gahnite-RRC verification, section 4).

The RTL is not frozen until the final netlist of run T10 passes the
gate-level simulation. With the present RTL the top floorplan script gives
a die of 433.080 x 218.970 um (94,831 um2, core 428.760 x 214.650 um) at the
planned 52% utilization (run T10).

## Tools

The flow needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
which is referenced in place. The project's sign-off is the installed
`signoff` command; only its SIGNOFF PASS counts as signed off. The
configurations are `signoff/rrc_lane.toml` and `signoff/gahnite_rrc.toml`,
and the specification's locked limits are the `*.limits.toml` files beside
them.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the testbenches, coverage and mutants through `signoff` at both
levels, the model's self-tests, the lane flow through placement with its
constraint and supply checks, the early sign-off of both levels and the
floorplan check with its bad cases. `make` alone builds every stage that
exists from the committed files. The top's stages after routing are
`top-setup-eco` (the skew schedule trimmed on the extracted wires),
`top-shift-hold` (shift-mode hold) and `top-finish`; `make signoff` runs both levels' sign-off and the
project's scripts. `build/` holds every result and may be a
link to a cache folder; a stage reruns when the content of an input changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches and SRAM simulation models |
| `model/` | bit-true reference model, vector generator and its self-tests |
| `tests/cases/` | generated vectors and bad inputs for the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD stage scripts, common and per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
