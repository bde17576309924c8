# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed top, run T17: M2 grey, M4 orange, M6 green, M7 blue](runs/top_t17_layout.png)

**Status: signed off, release 1.1.** Both levels give SIGNOFF PASS, with
the release bars too, from a clean checkout with an empty build folder
built by `make signoff` at one commit (section "Release"), and every
project script passes on their final layouts, with no pending row. The
lane partition `rrc_lane` meets every target of its own (run L5). The top
`gahnite_rrc` is run T17's layout (setup +23.1 ps, hold +17.2 ps, both
modes at every corner; port skew 40.2 ps against 50 ps), whose database
and netlist the release run rebuilt byte-identical. The records "Run T14"
to "Run T17" in `runs/` give the closure: the accumulator register taken
off the scan chain ends (run T16), the late output registers' leaves one
threshold voltage faster (run T16b), the early lanes slowed by a delay
buffer after routing and the lanes' scan inputs held without the wire into
their pins (run T17). The RTL is frozen (section "RTL freeze").

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T17 are from its sign-off run and the project's scripts on its final
layout; each row names its run. The commit is the one that landed the
figure's flow or bench; run T17's layout was made with the stage scripts
of commit 39a5e2d.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | +23.1 ps (signoff; flat timing of both levels +23.1 ps) | L5 d12ae6b, T17 39a5e2d |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | +46.2 ps SS, +17.2 ps FF, worst of both modes (signoff); flat timing +35.7 ps SS, +7.6 ps FF | L5, T17 39a5e2d |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 560.1 ps at the latest clk_core sink (own script) | L5, T17 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 73.0 ps, clk_sym 8.1 ps (own script) | L5, T17 |
| Skew schedule within 15 ps at SS | 15 ps | . | every group within 15 ps; lanes -0.5 to +7.4 ps, accumulator -59.8 ps against -60 (own script, `runs/top_t17_skew_schedule.txt`) | T17 47346b8 |
| Port skew of the port registers (sign-off's clock check) | 50 ps | 8.9 ps (signoff) | 40.2 ps at smp_data[11] (signoff). Earlier: 63.1 ps at u_phase_acc.frac_q[10] (T14b, release 1.0), 50.1 ps (T16), 41.7 ps (T16b) | L5, T17 f50ceaf |
| Hold buffers | 8% lane, 10% top | 3.96% | 6.01% (2,898 cells) | L5, T17 |
| SLVT cells | 35% | 0% | 0.25% (63 of 25,397) | L5, T17 |
| Idle over full-load standard-cell power | 15% | . | 6.61% (own script, flat final netlists; 7.32 over 110.69 mW) | T17 |
| Utilization | 58% lane, 52% top | 57.7% | 51.2% (own script) | L5, T17 |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T17 |
| Outline | about 2:1 | 44.93 x 84 um | 433.080 x 218.970 um (1.98:1), 94,832 um2 against 95,000 | L5, T17 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 (signoff) | L5, T17 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.90% VSS, 1.77% VDD (signoff) | L5, T17 |
| DRC and LVS | clean | clean (signoff) | clean (signoff, DRC on 194 of 968 windows) | L5, T17 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 25,397 placed standard cells | L1 ca54b58, T17 |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches (signoff) | e91ad2c, T17 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 29 of 30, 20 of 20 (signoff); the survivor is caught by the root gate simulation | e91ad2c, 311ab83 |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every RTL run passes), the full RTL (frozen),
the lane taken to GDS and signed off (run L5), and the top taken to GDS
and signed off (run T17): clean routing, LVS, DRC, IR drop, gate-level
simulation, structure and equivalence, setup and hold in both modes at
every corner, the electrical limits, the clock-pin slew and the port
skew. The project's own checks (scan shift, four-state, cell use, clock,
floorplan figures, flat timing, idle ratio, skew schedule), each seen to
fail on a bad input, pass on the final layouts of runs T17 and L5. From a
clean checkout (run T14) the lane came out byte-identical to run L5, and
the top's synthesis, placement and clock stage byte-identical to the
project's working build. The repeated lane and top stage code is in shared procs.
No item is pending, so there is no `signoff/pending`.

How the top closed, by class (records "Run T14" to "Run T17"):

- Routing stage (commit 1a7bcec, run T16): the weak buffers of
  near-critical paths sized before the repair, the changed cells
  legalised alone and the design routed globally again; the route read
  +21.0 ps of setup on its extraction (run T15: -32.7 ps). The finishing
  stage runs again on a pin without an access point (DRT-1231).
- Port skew: the scan chains end off registers at a schedule offset (run
  T16) and the late output registers' leaves go one threshold voltage
  faster in the ECO (commit f50ceaf, run T16b): 40.2 ps at SS in run T17
  (release 1.0: 63.1 ps).
- Skew schedule: the schedule ECO after routing gives an early lane a
  delay buffer in front of its root gate and picks each delay buffer's
  master to bring its branch nearest its target (commit 47346b8, run
  T17): lanes -0.5 to +7.4 ps, accumulator -59.8 ps against -60 ps.
- Lane scan inputs: the ECO check times them without the wire into the
  lane's pin and holds them to 40 ps in shift mode (commit 39a5e2d, run
  T17): flat timing +35.7 ps at SS (run T16b: -17.7 ps).

Open:

- Mutant 14 of the top, lane 1's root gate test enable inverted, survives
  sign-off's `mutants` check, because no port shows it. The root gate
  simulation (`make top-root-gates` on the RTL, `make top-root-gates-netlist`
  in `top-checks`) catches it, and sign-off runs it against the same
  inversion as the fault `root_gate_test_enable`. Mutant 3 is now caught by
  the testbench's window for `s_axis_tready` (Gahnite-RRC verification,
  section 4).
- The lane's timing view reads the lanes' scan inputs' hold below flat
  timing with the routed lane (17.4 ps at `u_lane_7/scan_in[0]` at SS in
  run T16b); the ECO's 32 ps of margin there covers it on run T17's
  layout, but the view's cause was not traced.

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

Release 1.1 carries the design and flow files of commit 0a6e1cb; the
commits after it change only records and this README. Its run is
recorded in "Release 1.1: the run" (`runs/release_1_1.rst`): a clean
checkout of 0a6e1cb with `build/` empty, `make -k -j1 THREADS=8 signoff`,
stopped once at the top's first ECO check and resumed as `make -k -j2
THREADS=8 signoff` in the same folder, then `signoff run signoff/NAME.toml
--release` at each level and `make handoff`, in one session.

| Level | Run | `signoff run` | `signoff run --release` |
|---|---|---|---|
| `rrc_lane` | L5 (netlist rebuilt byte-identical) | SIGNOFF PASS | SIGNOFF PASS |
| `gahnite_rrc` | T17 (database and netlist rebuilt byte-identical) | SIGNOFF PASS, 29 groups | SIGNOFF PASS, 29 groups |

Every project script passes on the final layouts of both levels, and
`make handoff` writes every view of both into `build/handoff/`
(Gahnite-RRC integration notes, section 2).

Release 1.0 (commit e202342, run T14b, record "Release 1.0: the run")
was not signed off: the top gave SIGNOFF OPEN on the port skew of
`clk_core` at `u_phase_acc.frac_q[10]` (63.1 ps at SS against 50 ps), and
its run was not one `make` from an empty folder.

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
