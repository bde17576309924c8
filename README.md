# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed top, run T26: M2 grey, M4 orange, M6 green, M7 blue](runs/top_t26_layout.png)

**Status: signed off (run T26).** Run T26 laid out the current RTL,
with the three changes made after the freeze for reports of fast dwells
taking zeros (section "RTL freeze"), in the frozen outline (record "Run
T26"). One `make -k -j2 THREADS=7 signoff` at commit 74ca5ba gives
SIGNOFF PASS at both levels (top 31 passed, lane 28 passed), and every
project script passes, the skew schedule table included. That make
followed `make lane` and `make top` in the same build folder, which was
empty when they started, in the main checkout. No release has been cut
from it: release 1.1 (run T17's layout, the RTL before the three changes)
is the last release made from a clean checkout (section "Release"). The
records "Run T14" to "Run T26" in `runs/` give the closure.

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T26 are from its `make signoff` run, which ran sign-off and the
project's scripts on its final layout; each row names its run. The commit
is the one that landed the figure's flow or bench; run T26's layout was
made with the RTL of commit c561fa4 and the stage scripts of commit
bd233ae. Figures marked RTL are of the current RTL (commit 98aa8af).

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, 79f7630 |
| Underruns in the workload | 0 | . | 0 (RTL); also 0 in the hops run's fast starts, beam entry packets and descriptors among a dwell's first beats (right behind another dwell and after a gap, 2.0 to 3.2 GBd), six non-symbol beats from the restore, eight inside 3.2 GBd dwells, and two framer-ahead cases with a queue head of the active dwell's pair after a dropped descriptor (1.0 and 3.2 GBd), which underran for 136 and 167 cycles with the earlier parser's wait; the hops run also passes on run T26's final netlist (signoff) | workload e91ad2c, hops 98aa8af |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | +12.9 ps (signoff) | L5 d12ae6b, T26 bd233ae |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | +18.3 ps SS, +4.9 ps FF, worst of both modes (signoff) | L5, T26 |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 581.8 ps at the latest clk_core sink, `restore_step[18]` (own script) | L5, T26 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 73.3 ps, clk_sym 2.8 ps (own script) | L5, T26 |
| Skew schedule within 15 ps at SS | 15 ps | . | every group within 15 ps: coefficient banks -106.6 to -96.0 ps against -100, accumulator -59.3 to -57.0 ps against -60, output registers' mean +4.7 ps (own script, `runs/top_t26_skew_schedule.txt`) | T26 |
| Port skew of the port registers (sign-off's clock check) | 50 ps | 8.9 ps (signoff) | 27.1 ps at `smp_data[114]` (signoff); clock-pin slew 49.4 ps at TT against 60 ps | L5, T26 |
| Hold buffers | 8% lane, 10% top | 3.96% | 4.47% (2,429 cells) | L5, T26 |
| SLVT cells | 35% | 0% | 0.72% (205 of 28,445) | L5, T26 |
| Idle over full-load standard-cell power | 15% | . | 7.28% (own script, flat final netlists; 8.12 over 111.54 mW) | T26 |
| Utilization | 58% lane, 52% top | 57.7% | 51.7% (own script) | L5, T26 |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T26 |
| Outline | about 2:1 | 44.93 x 84 um | 433.080 x 218.970 um (1.98:1), 94,832 um2 against 95,000 | L5, T26 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 (signoff) | L5, T26 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.37% VDD, 1.30% VSS (signoff) | L5, T26 |
| DRC and LVS | clean | clean (signoff) | clean (signoff) | L5, T26 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 28,445 placed standard cells | L1 ca54b58, T26 |
| Coverage | 90% lines and branches | 100% | 98.4% lines, 96.5% branches (signoff, RTL) | e91ad2c, 98aa8af |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 19 of 20 (signoff); survivor 14 is caught by the root gate simulation and sign-off's fault `root_gate_test_enable`, survivors 6 and 93 by no run (Gahnite-RRC verification, section 3) | e91ad2c, 98aa8af |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table (rows R1 to
R11, S1 to S5 and T1 to T8), the reference model and both testbenches
(every RTL run passes), the full RTL (frozen, with both gearbox changes
and the parser mend), the lane taken to GDS and signed off (run L5), and
the top of the current RTL taken to GDS and signed off (run T26): clean
routing, LVS, DRC, IR drop, gate-level simulation, structure and
equivalence, setup and hold in both modes at every corner, the electrical
limits, the clock-pin slew, the port skew and the faults. The project's
own checks (scan shift, four-state, cell use, clock, floorplan figures,
flat timing, idle ratio, skew schedule, root gate simulation, lane views
against flat timing), each seen to fail on a bad input, are listed with
their results on run T26 in its record, and all of them pass. The gearbox
room check, also seen to fail on its faults, runs on the RTL in `make ci`
and passes at commit 98aa8af.
Flat timing of both levels reads setup +12.9 ps at SS and hold +4.9 ps
in func mode and +0.2 ps in shift mode at FF. `signoff/pending` has no
row.

How the top closed, by class (records "Run T14" to "Run T26"):

- Routing stage (commit 1a7bcec, run T16): the weak buffers of
  near-critical paths sized before the repair, the changed cells
  legalised alone and the design routed globally again. The finishing
  and ECO stages run again on a pin without an access point (DRT-1231).
- Port skew: the scan chains end off registers at a schedule offset (run
  T16) and the late output registers' leaves go one threshold voltage
  faster in the ECO (commit f50ceaf, run T16b): 41.6 ps at SS in run T18
  (release 1.0: 63.1 ps).
- Skew schedule: the schedule ECO after routing gives an early lane a
  delay buffer in front of its root gate and picks each delay buffer's
  master to bring its branch nearest its target (commit 47346b8, runs T17
  and T18).
- Lane scan inputs: the ECO check times them without the wire into the
  lane's pin and holds them to 40 ps in shift mode (commit 39a5e2d, run
  T17).
- Lane timing views: their setup and hold arcs carry the lane's derates,
  which `write_timing_model` leaves out (commit e9692c4, run T18). The arcs
  moved by +9.8 to +16.6 ps at SS.
- Outline: the floorplan keeps the outline fixed at RTL freeze and stops
  if the grown netlist would fill the core outside 52% +/- 3 points
  (commit cab0963, run T24: 94,832 um2, 51.7% utilization).
- Static drop: each lane has M6 straps of its own, a VSS and a VDD strap
  0.192 um either side of its centre row, where sign-off draws the lane's
  power (commit 0e041aa): 1.37% in run T24 against 2.02% in run T23.
- Skew schedule after routing: the setup ECO may take a delay buffer off a
  tree net whose pins lie within 5 um (commit 2d9bf7f), so the
  accumulator's first pad, on the branch root net, can come out: -54.1 ps
  in run T24 against -33.3 ps in run T23 (target -60 ps).
- Slew of a short net: a listed scan flop goes to the largest drive as
  well as one threshold voltage faster (commit bd233ae). Run T24 failed
  sign-off at 350.8 ps on such a net; run T25's worst slew is 305.3 ps.
- Gearbox timing: the fits are formed from registers against constants
  for each carry value, and the carry only selects (commit 5f2a26c). The
  first form of the two-part gearbox missed by 121.3 ps at placement; run
  T25 placed at +14.8 ps.
- Last hold misses after the ECO stage: a hold trim stage swaps threshold
  voltages, which changes no wire (commit 39d19e9). In run T23 it mended
  three scan inputs 0.7 to 3.8 ps short at FF with three swaps.
- Make: the final SPEF, copied from the ECO stage with its date, is
  dated anew (commit 50fd720), so a later make no longer runs the hold
  trim again (it did in the sign-off makes of runs T25 and T26, each
  time with the same result).
- Skew schedule: run T26 meets the table on every group without a change
  to the schedule's scripts; `u_coef_bank_4`, which missed by 13.8 ps in
  run T25, lies inside the banks' range.

Open:

- Margins of run T26 are thin in places: setup +12.9 ps at SS (the
  window's shift select, `u_gearbox.read_pointer_q[0]` to
  `u_window.window_q[209]`), hold +4.9 ps at FF at sign-off and +0.2 ps
  in flat timing's shift mode at FF (`sf_time[24]` to
  `u_dwell_seq.time_q[24]/D`). The global route read -6.1 ps and the
  detailed route -1.0 ps before the ECO stage, which swapped 52 cells to
  SLVT. The run used 14 threads.
- Why `u_coef_bank_4` missed the skew schedule by 13.8 ps in runs T24 and
  T25 and meets it in run T26 was not traced, so another layout may miss
  it again.
- A framer error costs more than before: once a symbol beat of another
  pair has been read during a dwell's intake, no later beat counts as the
  active dwell's, so a stray beat in the middle of a dwell makes it lose
  every later beat and take zeros (Gahnite-RRC interface, section 6.4).
  Where a framer leaves out a dropped dwell's beats, the beats of a
  following dwell with the active dwell's pair read during the intake
  count as the active dwell's and are discarded as its leftover.
- The gearbox's rooms do not reach a port, so sign-off's bench runs do not
  see a room counted before a discard. The room check (`make top-room`)
  compares both rooms, both fits and every symbol taken in every cycle and
  catches the eight room faults, as sign-off faults. Only the hops run
  sends a beat of the active dwell's pair in as the queue head's (12
  beats), and the check would not fail if no run did. The head-drop discard
  outside the intake is met only in its directed run, with a reload of
  `sf_time` that the model does not follow, and a head drop during the
  intake with a head beat waiting and none of its symbols held is met by
  no run (Gahnite-RRC verification, section 6).
- Mutants 6 and 93 of the top survive: both change the term
  `with_next <= 7'(DEPTH)` of the gearbox's move fits, which can matter
  only when the head's symbols and an offered beat exceed 32 together, a
  state that the other fit terms exclude by argument, not by a proof that
  was run (Gahnite-RRC verification, section 3).
- The integration notes describe run T26's top and its hand-off; `make
  handoff` was run on run T26's layout in the main checkout, not from a
  clean checkout.
- Run T19 failed the top's sign-off on clocks, electrical and record
  (record "Run T19"; causes in its section 3): port skew of `clk_core`
  70.7 ps at SS from the output registers' west subtree, clock-pin slew
  68.4 ps at TT from one wire-bound leaf net of 40 window registers, and
  430.4 ps at `place6288/A` from a three-load net of about 230 um. The ECO
  stage now has a rule for each (commits 89cad29, 239d9c4 and 189fdaf):
  a repeater on a short listed net, a delay buffer taken out of a late
  output subtree, a wire-bound clock leaf split by place with a buffer
  below the leaf for each group, and hold timed again after these clock
  edits. Run T22, the ECO stage of 189fdaf on run T19's finishing database,
  gives SIGNOFF PASS (30 groups): setup +12.1 ps, hold +7.9 ps, port skew
  48.9 ps at SS against 50 ps, clock-pin slew 54.6 ps at TT (record "Run
  T22"). It is a trial, not the release run, and its port skew passes by
  1.1 ps. Runs T20 and T21 (records of those names) were earlier forms of
  the clock rule: the second broke hold by 37.5 ps, as its copies of the
  leaf's driver had the tree above routed again. Runs T17 and T18 break
  the kit's slew limit inside the lanes, as flat timing now shows; release
  1.1 is signed off by `signoff`, which does not see it.
- What the lane views leave out is measured on the lane's layout
  (`runs/rrc_lane_l5_view_slews.txt`, `make lane-view-slews`): an edge of
  300 ps at a data pin moves the setup arcs by +34.5 to +44.1 ps and the
  hold arcs by -42.5 to -44.5 ps at SS, 45 ps at `clk_lane` moves every
  arc by 15.8 to 17.5 ps, and the earliest path to an output comes 46.2 to
  61.6 ps before the latest at SS. Arcs as tables over the data pin's slew
  are not written.
- Release 1.2 is not made: one `make signoff` from a clean checkout of its
  commit, with an empty build folder, has not been run to its end. A clean
  run of commit 239d9c4 was stopped in the top's finishing stage once run
  T21 showed that its ECO would break hold; up to there it matched run
  T19's logs and route parasitics (record "Run T21", section 4). Run T18 reused the
  lane and the top's synthesis of a clean rebuild of release 1.1 and
  changed commit once (record "Run T18").
- The lane views still differ from flat timing by up to 37.9 ps at a lane
  pin in run T26 (record table `runs/top_t26_lane_views.txt`). Where the
  view is optimistic for hold: samples 31.3 ps at SS (at FF flat timing
  reads hold down to +22.6 ps at the lane outputs, and the views up to
  17.1 ps more, at `u_lane_6/smp_valid`), scan out 37.9 ps, scan in
  19.0 ps and coefficient data 12.6 ps. The view's setup and hold
  arcs are single values for an ideal edge at the pin, and its
  clock-to-output arcs give the latest path to each output at every
  corner, as `write_timing_model` writes them; how much of each difference
  comes from these was not measured (Gahnite-RRC integration notes,
  section 2).
- The ECO stage routes every lane-pin net again (1,932 nets in run T26,
  25 minutes of detailed route in 7 passes). Routing again
  only the lane pins near the changes stopped on DRT-1231 in a trial
  (record "Run T18", section 4), and where the first iteration's 5,700
  violations come from was not traced.
- Mutant 14 of the top, lane 1's root gate test enable inverted, survives
  sign-off's `mutants` check, because no port shows it. The root gate
  simulation (`make top-root-gates` on the RTL, `make top-root-gates-netlist`
  in `top-checks`) catches it, and sign-off plants it as the fault
  `root_gate_test_enable`. Mutant 3 is now caught by the testbench's window
  for `s_axis_tready` (Gahnite-RRC verification, section 4).

## RTL freeze

The RTL was frozen from run T10 on: its final netlist passed the sign-off
gate-level simulation, all 24 runs, and the full sign-off run of that
netlist asked for no RTL change. From there an RTL change needs a reason
from a report, a review or a failing test. With the RTL of run T10 the top
floorplan script gives, at the planned 52% utilization, a die of
433.080 x 218.970 um, 94,831 um2 (core 428.760 x 214.650 um, run T10).

Three changes have been made since, all for reports of fast dwells taking
zeros. The first made the gearbox 32 symbols deep, counts the room that it
offers the parser after the cycle's own restore, move or discard, and
registers each cycle's shift one cycle ahead (commits 0d145c4, 4934fa0 and
5fab6da). The second lets the next dwell's beats enter the gearbox behind
the active dwell's symbols while the active dwell still takes them, up to
24 symbols for a dwell at a flush of 12 cycles or more and 32 otherwise, so
that a beam entry packet or descriptor among a dwell's first beats no
longer leaves its restore or first moves short, also right behind another
dwell (Gahnite-RRC interface, sections 4 and 6.4). The hops run of the top
testbench holds each case, and each underruns on the RTL before the change.
The review of the changed architecture is rows T1 to T8 of the design
review. A third change, in the parser (commit c561fa4), routes a beat of
the active dwell's pair by the order rule alone while the queue head has
that pair, so the active dwell keeps its own beats and the head's beats go
in behind them (interface, section 6.4). The hops run's two framer-ahead
cases of that kind underrun for 136 and 167 cycles with the earlier wait
planted, and pass on the RTL and on run T26's final netlist.

The select path departs from the one that the requirements describe. The
accumulator's carry is registered one cycle ahead of the shift, so the
select starts at a flop and drives 272 flops (the 240 window flops and the
32 gearbox pointer flops) and the gearbox's two fit decisions, where the
requirements have the advance pick the shift in the cycle it is computed
and fan out to 256 flops (Gahnite-RRC specification, section 6.2).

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
`top-eco` (the ECO on the finished route and fill, kept as `7_3_eco`, then
the hold trim: threshold-voltage swaps, which change no wire, for the last
hold misses at FF, a check of each mode and corner, and the final files
and GDS). `make signoff`
runs both levels' sign-off and the project's scripts, and `make handoff`
writes the hand-off views of both levels into `build/handoff/` (see
Gahnite-RRC integration notes, section 2). `build/` holds every result and
may be a link to a cache folder; a stage reruns when the content of an
input changes.

From an empty build folder on this machine (15 cores, 47 GB), run T26
took about 4 hours 7 minutes as three makes in a row: `make lane
THREADS=8` (21 minutes, beside the top's synthesis), `make top
THREADS=14` (2 hours 46 minutes from the floorplan to the top's views,
one stage at a time, up to 23.3 GB in each detailed route) and `make -k
-j2 THREADS=7 signoff` (60 minutes, of which the hold trim, run again
before the fix of the SPEF's date, took 11). `make signoff` alone from an
empty folder has not been timed as one run. Make runs at most two jobs,
so one detailed route runs at a time.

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

A second clean rebuild of release 1.1, a fresh clone of commit e90500a
with `make -k -j2 THREADS=8 signoff` run in one go, gave SIGNOFF PASS at
both levels with run T17's figures, but its `make signoff` did not
complete: the idle ratio's Verilator build ran past its 60-minute limit
beside the top's sign-off run, failed, and make stopped with exit status
2. The idle ratio's build now traces only cell pins and compiles at
`-O0` (6.8 minutes on 4 cores beside a sign-off run, against 20.3
minutes before; limit 30 minutes), on run T18's final netlists.

Release 1.2 will carry the lane views with derated check arcs (run T18),
the testbench's window for `s_axis_tready`, the root gate simulation and
its fault, the faster idle ratio, the skew schedule table with its
criteria, the top's transition limit of 320 ps at every pin and flat
timing's slew, capacitance and fanout check, the ECO rules for the
misses of run T19, and the gearbox repair. It is not made: its first clean run, run T19, gives
SIGNOFF PASS for the lane and SIGNOFF FAIL for the top (clocks,
electrical, record; record "Run T19"), and a second, of commit 239d9c4,
was stopped before its ECO stage (record "Run T21"). The ECO stage of
commit 189fdaf passes the top's sign-off on run T19's finishing database
(run T22), but no clean run of that commit was made before the RTL
changed. Runs T23 and T24 laid out the first gearbox repair, and their
tops failed sign-off (run T23 on static drop, die area and record, run
T24 on electrical and record). Run T25, of the RTL before the parser
mend, passed at both levels in the main checkout. Run T26, of the current
RTL, is signed off in the main checkout, but it is not a release: no clean
checkout of its commit has been built with one `make signoff` from an
empty folder, and `signoff run --release` was not run on it, so release
1.1 stays the last release.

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
