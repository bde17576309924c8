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
release bars. The top `gahnite_rrc` was rebuilt from a clean checkout as
run T14, with a levelled clock tree for the output registers and wider
ECO checks. Its sign-off passes slack for the first time (setup +23.1 ps,
hold +10.1 ps, both modes at every corner) and 23 groups with it, DRC and
LVS among them, and fails on three causes: the ECO's hold buffers at two output ports left a loop in
the netlist (structure, equivalence, RTL and the project's scan shift
simulation; the stage is fixed, not yet rerun), one accumulator register
on a port path 63.0 ps before the port registers' mean (port skew, against
50 ps), and one pin 0.1 ps over the slew limit. The misses are listed in
`signoff/pending` with their cause, and the records "Run T13" and "Run
T14" in `runs/` give the diagnosis. The RTL is frozen (section "RTL
freeze").

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
runs T13 and T14 are from their sign-off runs and the project's scripts on
their final layouts; each row names its run. The commit is the one that landed the figure's flow or bench.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | +23.1 ps (signoff; run T13: -0.1 ps at one endpoint) | L5 d12ae6b, T14 0e263bd |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | +10.1 ps, worst of both modes at every corner (signoff; run T13: +10.3 ps) | L5, T14 0e263bd |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 525.6 ps at the latest clk_core sink (own script) | L5, T13 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 82.1 ps, clk_sym 6.7 ps (own script) | L5, T13 |
| Skew schedule within 15 ps at SS | 15 ps | . | every group within 15 ps (own script) | T13 |
| Port skew of the port registers (sign-off's clock check) | 50 ps | 8.9 ps (signoff) | 63.0 ps at u_phase_acc.frac_q[10], 1 of 260 over; the output registers now within the limit (run T13: 53.6 ps at smp_data[7], 22 over); missed | L5, T14 |
| Hold buffers | 8% lane, 10% top | 3.96% | 5.78% | L5, T14 |
| SLVT cells | 35% | 0% | 0.2% (53 of 25,267) | L5, T14 |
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

Open, with figures in `signoff/pending` (run T14):

- The ECO put hold buffers on the output ports `s_axis_tready` and
  `scan_out[16]` by moving each port to a new net, which left a loop in the
  final netlist. Sign-off's structure, equivalence and RTL groups and the
  project's scan shift simulation fail on it. The ECO stage keeps each
  port on its net since commit 94c22d2; a session on run T14's finished
  route showed the new code writing a clean netlist, but no ECO run has
  used it.
- The port skew: `u_phase_acc.frac_q[10]` lies 63.0 ps before the mean of
  the port registers at SS, against 50 ps. It ends a scan chain at
  `scan_out[19]`, which makes it a port register, and the accumulator's
  schedule offset is -60 ps: the chain must end on a register at offset 0
  (as it already avoids a synchroniser's first stage), or the register be
  listed under `[[timing.offset]]`. The output registers, which set the
  miss of run T13 (53.6 ps), now lie within the limit.
- Sign-off's record group fails because setup moved from -0.1 ps (run
  T13, recorded) to +23.1 ps; the figures are to be recorded once the
  other rows close.
- One pin, `place7788/A`, has 320.1 ps of slew at SS against 320 ps.
- The skew schedule (table of run T14, written by `make handoff`): the
  lanes' group reaches +15.8 ps at SS, 0.8 ps over 15 ps. Flat timing did
  not run on run T14 (make stopped at the scan shift failure); its last
  figures are run T13's.
- In run T14 the FIFO read clocks came 33.4 ps late after routing, through
  a BUFx3 last stage that the clock stage's size trial chose on the
  estimate; the ECO check sized it to BUFx5 (6.0 ps early on the trial).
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
(run T14) stopped twice in its ECO stage on DRT-1231; with the stage
fixed (commit 0e263bd) it reached its final layout, and its sign-off gave
SIGNOFF FAIL with slack passing and the misses listed in
`signoff/pending`. `make handoff` on those layouts stopped at the top's
written SDC on the same netlist loop, and the top's release run was not
made. The hand-off views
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
