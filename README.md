# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed top, run T14b: M2 grey, M4 orange, M6 green, M7 blue](runs/gahnite_rrc_layout.png)

**Status: not signed off.** The lane partition `rrc_lane` gives SIGNOFF PASS
and meets every target of its own (run L5); rebuilt from a clean checkout
in run T14 it came out byte-identical and passed sign-off with the
release bars. The top `gahnite_rrc` (run T14b: run T14's clean-checkout
build through the finishing stage, with the ECO stage run again) passes
28 of sign-off's 29 applicable groups, among them slack (setup +23.1 ps,
hold +7.7 ps, both modes at every corner), electrical, DRC, LVS, IR drop,
structure and equivalence, and every project script passes on its final
layout. Sign-off's clock group fails
on one register: `u_phase_acc.frac_q[10]` ends a scan chain, which puts
it on a port path, and lies 63.1 ps before the port registers' mean at SS
against 50 ps, because the skew schedule clocks the accumulator 60 ps
early. Run T16, the top rebuilt from its routing stage with that register
taken off the chain ends (not released), also passes 28 groups (setup
+22.9 ps, hold +5.5 ps) and misses the port skew by 0.14 ps on the late
side, at the output register `smp_data[11]`. Run T16b, its ECO stage run
again with the late output registers' leaves one threshold voltage
faster, meets the port skew (41.7 ps at SS) and misses shift-mode hold by
0.3 ps at SS at one lane scan input, `u_lane_7/scan_in[0]`; two project
scripts fail on its layout (flat timing in shift mode and the skew
schedule). With the port skew met, its row is gone from the pending
list, so sign-off's verdict on the top is SIGNOFF FAIL until a run
passes. The records "Run T14", "Run T15", "Run T14b", "Run
T16" and "Run T16b" in `runs/` give the diagnosis. The RTL is frozen (section "RTL freeze").

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T14b are from its sign-off runs and the project's scripts on its final
layout; each row names its run. The commit is the one that landed the
figure's flow or bench; run T14b's layout was made with the stage scripts
of commit 8f29f7b.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | +23.1 ps (signoff; flat timing of both levels +23.1 ps) | L5 d12ae6b, T14b 8f29f7b |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | +7.7 ps, worst of both modes at every corner (signoff); flat timing +0.3 ps (shift, FF) | L5, T14b 8f29f7b |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 554.4 ps at the latest clk_core sink (own script) | L5, T14b |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 74.4 ps, clk_sym 6.7 ps (own script) | L5, T14b |
| Skew schedule within 15 ps at SS | 15 ps | . | every group within 15 ps; lanes -11.0 to -1.6 ps (own script, `runs/top_t14b_skew_schedule.txt`) | T14b |
| Port skew of the port registers (sign-off's clock check) | 50 ps | 8.9 ps (signoff) | 63.1 ps at u_phase_acc.frac_q[10], 1 of 260 over (the output registers within the limit); missed. Run T16: 50.1 ps at smp_data[11], 1 of 260 over; missed by 0.14 ps. Run T16b: 41.7 ps at smp_data[11], met (signoff) | L5, T14b, T16 1a7bcec, T16b f50ceaf |
| Hold buffers | 8% lane, 10% top | 3.96% | 5.78% | L5, T14b |
| SLVT cells | 35% | 0% | 0.21% (53 of 25,267) | L5, T14b |
| Idle over full-load standard-cell power | 15% | . | 6.63% (own script, flat final netlists; 7.34 over 110.70 mW) | T14b |
| Utilization | 58% lane, 52% top | 57.7% | 51.2% (own script) | L5, T14b |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T14b |
| Outline | about 2:1 | 44.93 x 84 um | 433.080 x 218.970 um (1.98:1), 94,832 um2 against 95,000 | L5, T14b |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 (signoff) | L5, T14b |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.90% VSS, 1.77% VDD (signoff) | L5, T14b |
| DRC and LVS | clean | clean (signoff) | clean (signoff, DRC on 194 of 968 windows) | L5, T14b |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 25,267 placed standard cells | L1 ca54b58, T14b |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches (signoff) | e91ad2c, T14b |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 20 of 20 (signoff) | e91ad2c, T14b |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every RTL run passes), the full RTL (frozen),
the lane taken to GDS and signed off, and the top taken to GDS with clean
routing, LVS, DRC, IR drop, gate-level simulation, structure and
equivalence, setup and hold in both modes at every corner, the electrical
limits and the clock-pin slew (run T14b). The project's own checks (scan
shift, four-state, cell use, clock, floorplan figures, flat timing, idle
ratio, skew schedule), each seen to fail on a bad input, pass on the final
layouts of runs T14b and L5, and `make handoff` writes every view of both
levels from them. From a clean checkout (run T14) the lane came out
byte-identical to run L5, and the top's synthesis, placement and clock
stage byte-identical to the project's working build. The repeated lane
and top stage code is in shared procs. Since commit 1a7bcec the top's
routing stage sizes the weak buffers of near-critical paths and routes
globally again after its repair, and the finishing stage runs again on a
pin without an access point (DRT-1231), as the ECO stage does: run T16's
route read +21.0 ps of setup on its extraction, against -32.7 ps in run
T15, and its stages ran without a manual step.

Open (no item is listed as pending, so `signoff/pending` is gone):

- The top's sign-off. The port skew, open in release 1.0 (run T14b,
  `u_phase_acc.frac_q[10]` 63.1 ps before the port registers' mean at SS
  against 50 ps), is met in run T16b (41.7 ps at SS), after the chains
  ended off registers at a schedule offset (commit 1a7bcec, run T16) and
  the late output registers' leaves went one threshold voltage faster
  (commit f50ceaf). Run T16b misses shift-mode hold by 0.3 ps at SS at
  `u_lane_7/scan_in[0]`: the ECO check counted one hold buffer against
  the slack of a path whose last 55 ps lay on the wire into the lane's
  pin, which the buffer at the pin took off (record "Run T16b"). Commit
  39a5e2d times the lanes' scan inputs without that wire; its run is not
  recorded here.
- Flat timing in shift mode fails on the layouts of runs T16 and T16b at
  the lanes' scan inputs (run T16b: -17.7 ps at SS at
  `u_lane_7/coef_r[1]/SI`, where the lane's timing view read -0.3 ps, and
  -5.7 ps at FF at `u_lane_3/coef_r[118]/SI`); commit 39a5e2d holds those
  inputs to 40 ps by the view in the ECO.
- The skew schedule fails on the layouts of runs T16 and T16b: the inner
  lanes 1, 2, 5 and 6 up to 19.9 ps early with their root gates already
  at the smallest size, and the accumulator's latest pin 15.1 to 15.4 ps
  off. Commit 47346b8 gives an early lane a delay buffer in front of its
  root gate in the schedule ECO after routing, and picks each early
  branch's delay buffer to bring it nearest its target; on run T16's
  routed database it brings every lane and the accumulator within 2 ps
  (routed figure plus estimate). Its run is not recorded here.
- Mutants 3 and 14 of the top survive; no legal port sequence reaches them
  (reasons in Gahnite-RRC verification, section 4).
- The top is not signed off, so release 1.0 gives its figures with the
  top's verdict SIGNOFF OPEN (section "Release").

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

Release 1.0 is commit e202342. It is not signed off: the top's sign-off
gives SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, on one item.
Its run is recorded in "Release 1.0: the run" (`runs/release_1_0.rst`):
a clean checkout with `build/` empty, `make -j2 THREADS=8 signoff`, the
top's ECO stage run again at a later commit (run T14b), then `make
handoff` and `signoff run signoff/NAME.toml --release` at each level.

| Level | Run | `signoff run` | `signoff run --release` |
|---|---|---|---|
| `rrc_lane` | L5 (rebuilt byte-identical in run T14) | SIGNOFF PASS | SIGNOFF PASS |
| `gahnite_rrc` | T14b | SIGNOFF OPEN, 28 groups pass, clocks open | SIGNOFF FAIL, 28 groups pass, clocks failed |

Every project script passes on the final layouts of both levels, and
`make handoff` writes every view of both into `build/handoff/`
(Gahnite-RRC integration notes, section 2). Open in release 1.0:

- the port skew of `clk_core` at `u_phase_acc.frac_q[10]`, 63.1 ps at SS
  and 51.6 ps at TT against 50 ps (section "What is closed and what is
  open");
- the run is not one unbroken `make` from an empty folder: the top's ECO
  stage ran in a second session at commit 8f29f7b over the first
  session's build, whose earlier stages make found unchanged in content.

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
