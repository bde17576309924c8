# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed lane partition, run L5](runs/rrc_lane_layout.png)

**Status: not signed off.** The lane partition `rrc_lane` gives SIGNOFF PASS and meets every target
of its own (run L5). The top `gahnite_rrc` has its clock tree built to the
skew schedule and was globally routed (run T7, on the earlier 49.68 um
lane), and is placed on the narrowed lane (run T8); it has no detailed
routing, GDS or sign-off run yet, and its skew schedule misses by up to
81 ps. Open items are listed in `signoff/pending`.

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV unless stated. The commit is the one that landed
the figure's flow or bench.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | +36.2 ps placed (T8); +9.2 ps after global route on the earlier lane (T7) | L5 d12ae6b, T8 364d5a1, T7 6b28025 |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | -53.8 ps SS, -64.9 ps FF before hold repair | L5, T7 |
| Clock insertion | 600 ps | 196 ps at the last flop from clk_lane | 574 to 576 ps mean at ordinary registers | L5, T7 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff), 50.7 ps (own script) | -19 to +25 ps around the mean | L5, T7 |
| Skew schedule within 15 ps at SS | 15 ps | . | banks 41 ps, lanes 81 ps, output registers 49 ps off; missed | T7 |
| Hold buffers | 8% lane, 10% top | 3.96% | 0% (repair not run yet) | L5, T7 |
| SLVT cells | 35% | 0% | 0.3% | L5, T7 |
| Idle over full-load standard-cell power | 15% | . | not measured on a built tree | . |
| Utilization | 58% lane, 52% top | 57.7% | 50.7% placed | L5, T8 |
| Channels between partitions | 12 um | . | spine 10.8 um, bank to lane 2.9 um | T8 364d5a1 |
| Outline | about 2:1 | 44.93 x 84 um | 433.30 x 218.97 um (1.98:1) | L5, T8 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 | L5, T7 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | not measured | L5 |
| DRC and LVS | clean | clean (signoff) | no GDS yet | L5 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 21,548 placed standard cells | L1 ca54b58, T4 |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches | e91ad2c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 20 of 20 | e91ad2c |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every run passes), the full RTL, both levels
placed on the planned floorplan, the lane taken to GDS and signed off, and
the project's own checks (scan shift, four-state, cell use, clock, floorplan
figures, flat timing, idle ratio, skew schedule), each seen to fail on a bad
input.

Open, with figures in `signoff/pending`:

- The top has no detailed routing, GDS, views or sign-off run.
- The skew schedule misses at the clock stage on the far banks, lanes and
  the east-strip output registers.
- The top's clock tree and global route (run T7) were made on the 49.68 um
  lane of run L4 and must be rebuilt on the placement of run T8.
- The idle ratio and flat timing have run only on the placed top, as
  estimates.
- Mutants 3 and 14 of the top survive; no legal port sequence reaches them
  (reasons in Gahnite-RRC verification, section 4).

The RTL is not frozen yet.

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
exists from the committed files. `build/` holds every result and may be a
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
