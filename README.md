# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed top, run T14: M2 grey, M4 orange, M6 green, M7 blue](runs/gahnite_rrc_layout.png)

**Status: not signed off.** The lane partition `rrc_lane` gives SIGNOFF PASS
and meets every target of its own (run L5); rebuilt from a clean checkout
in run T14 it came out byte-identical and passed sign-off with the
release bars. The top `gahnite_rrc` was last signed off in full as run
T13: 27 groups pass, among them gate-level simulation, crossings, LVS,
DRC, IR drop, electrical limits, and hold in both modes at every corner,
and it fails on two figures, setup at SS by 0.1 ps at one endpoint and
the port skew of the output registers, 53.6 ps against 50 ps. Run T14
rebuilt both levels from a clean checkout with a new clock tree for the
output registers and wider ECO checks; its ECO stage stopped twice on a
router error (DRT-1231) and was fixed in the stage's script, and its
sign-off has not been run (record "Run T14"). The misses are listed in
`signoff/pending` with their cause. The RTL is frozen (section "RTL
freeze").

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T13 are from its sign-off run and the project's scripts on its final
layout. The commit is the one that landed the figure's flow or bench.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | -0.1 ps (signoff, u_parser.remaining_q[1] to coef bank 7 address), 1 endpoint; missed | L5 d12ae6b, T13 433666a |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | +10.3 ps, worst of both modes at every corner (signoff) | L5, T13 433666a |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 525.6 ps at the latest clk_core sink (own script) | L5, T13 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 82.1 ps, clk_sym 6.7 ps (own script) | L5, T13 |
| Skew schedule within 15 ps at SS | 15 ps | . | every group within 15 ps (own script) | T13 |
| Port skew at the output registers (sign-off's clock check) | 50 ps | 8.9 ps (signoff) | 53.6 ps at smp_data[7], 22 of 260 port registers over; missed | L5, T13 |
| Hold buffers | 8% lane, 10% top | 3.96% | 5.86% | L5, T13 |
| SLVT cells | 35% | 0% | 0.30% | L5, T13 |
| Idle over full-load standard-cell power | 15% | . | 6.49% (own script, flat final netlists; 7.18 over 110.61 mW) | T13 |
| Utilization | 58% lane, 52% top | 57.7% | 51.2% (own script; 51.0% in the flow's figure) | L5, T13 |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T13 |
| Outline | about 2:1 | 44.93 x 84 um | 433.080 x 218.970 um (1.98:1), 94,832 um2 against 95,000 | L5, T13 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 | L5, T13 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.90% VSS, 1.77% VDD (signoff) | L5, T13 |
| DRC and LVS | clean | clean (signoff) | clean (signoff, DRC on 194 of 968 windows) | L5, T13 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 25,277 placed standard cells | L1 ca54b58, T13 |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches (signoff) | e91ad2c, T13 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 20 of 20 (signoff) | e91ad2c, T13 |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every RTL run passes), the full RTL (frozen),
the lane taken to GDS and signed off, the top taken to GDS with clean
routing, LVS, DRC, IR drop and gate-level simulation, hold in both modes
at every corner, the electrical limits, the clock-pin slew, the skew
schedule within 15 ps of every offset at SS (run T13), and the project's
own checks (scan shift, four-state, cell use, clock, floorplan figures,
flat timing, idle ratio, skew schedule), each seen to fail on a bad input
and each run on the final layouts of runs T12 and T13. The first detailed route of the top now ends clean without a
repair session, since the lane-edge blockages go in before pin access.
The repeated lane and top stage code is in shared procs. From a clean
checkout (run T14) the lane came out byte-identical to run L5 and passed
sign-off with the release bars, the top's synthesis, placement and clock
stage came out byte-identical to the project's working build, and the
top's first detailed route with the spine trunk ended clean in 42 minutes.

Open, with figures in `signoff/pending` (run T13):

- Setup at SS misses by 0.1 ps at one endpoint, bank 7's address from
  the parser, through a BUFx2 repeater behind logic that the route stage's
  bus rule does not reach. Run T14's ECO checks list every endpoint within
  10 ps and size such repeaters; its sign-off has not been run.
- The port skew of the output registers is 53.6 ps at SS against 50 ps.
  Run T14 hangs their leaves below a levelled tree of mid drivers (15.5 ps
  of spread on the clock stage's estimate, against 41 ps); its sign-off
  has not been run.
- Flat timing fails func setup at SS by the same 0.1 ps (run T13).
- In run T14 the FIFO read clocks came 33.4 ps late after routing, through
  a BUFx3 last stage that the clock stage's size trial chose on the
  estimate; the ECO check sized it to BUFx5 (6.0 ps early on the trial).
  The skew schedule table of run T14 has not been written.
- The ECO's detailed route can stop on DRT-1231 at a pin that the ECO did
  not touch; the stage now lists such pins and make runs it again (run
  T14). The rule has run once, by its `top-eco-run` target.
- Mutants 3 and 14 of the top survive; no legal port sequence reaches them
  (reasons in Gahnite-RRC verification, section 4).
- Release 1.0 has not been cut (section "Release").

## RTL freeze

The RTL is frozen from run T10 on: its final netlist passes the sign-off
gate-level simulation, all 24 runs, and the full sign-off run of that
netlist asks for no RTL change. From here an RTL change needs a reason
from a report, a review or a failing test. With the frozen RTL the top
floorplan script gives, at the planned 52% utilization, a die of
433.080 x 218.970 um, 94,831 um2 (core 428.760 x 214.650 um, run T10).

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
`top-shift-hold` (shift-mode hold at FF and then at SS), `top-finish`
(func-mode hold and the routing of the earlier stages' cells),
`top-eco-checks` (what is left, one session for each mode and corner) and
`top-eco` (the ECO on the finished route, fill and GDS). `make signoff`
runs both levels' sign-off and the project's scripts, and `make handoff`
writes the hand-off views of both levels into `build/handoff/` (see
Gahnite-RRC integration notes, section 2). `build/` holds every result and
may be a link to a cache folder; a stage reruns when the content of an
input changes.

## Release

Release 1.0 has not been cut. Its run (record "Release 1.0: the run")
started from a clean checkout with `build/` empty: `make -j2 THREADS=8
signoff` rebuilt the lane byte-identical to run L5, and
`signoff run signoff/rrc_lane.toml --release` gave SIGNOFF PASS. The top
went through its finishing stage (run T14), and its ECO stage stopped on
DRT-1231; with the stage's fix (commit 0e263bd) the ECO stage ran again,
but the top's sign-off, `make handoff` and the top's release run did not
fit in the session. Open in the release: the top's sign-off verdict and
the misses in `signoff/pending` (run T13 figures). The hand-off views
built earlier by `make handoff` from runs T13 and L5 are not a release.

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
