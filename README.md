# Gahnite-RRC

Gahnite-RRC is the parallel root-raised-cosine pulse shaper with dwell gating
for one polarization of a beam-hopping DVB-S2X payload modulator. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
625 MHz and gives eight complex 12-bit samples in every cycle of its 1.0 GHz
core clock (8 GS/s), for 1.0 to 3.2 GBd. It is built in ASAP7 as eight
hardened lane partitions (`rrc_lane`) under a top (`gahnite_rrc`) that holds
the eleven SRAMs, with a Yosys and OpenROAD Tcl flow driven by make.

![Routed lane partition, run L5](runs/rrc_lane_layout.png)

![Routed top, run T11: M2 grey, M4 orange, M6 green, M7 blue](runs/gahnite_rrc_layout.png)

**Status: not signed off.** The lane partition `rrc_lane` gives SIGNOFF
PASS and meets every target of its own (run L5). The top `gahnite_rrc` was
rebuilt from synthesis as run T10, after the RTL fix for the gate-level
miss of run T9, and routed to GDS on the signed-off lane with clean
detailed routing. Run T11 reran its finishing stages after the shift-mode
SDC stopped checking hold at synchronizer D pins that shift mode does not
sample. The full sign-off run of run T11 passes gate-level simulation,
crossings, LVS, DRC, IR drop and every check of the design and its bench,
and fails on slack (setup -1.4 ps at one endpoint, hold up to -6.2 ps at
registers and -12.1 ps at one output in shift mode), on slew at 31 window
nets into the lanes and on one clock pin's slew. Each miss is listed with
its figure in `signoff/pending`, and the records "Run T10" and "Run T11"
in `runs/` give the diagnosis. The RTL is frozen (section "RTL freeze").

## Targets and results

Figures are from the runs of the Gahnite-RRC run table in `runs/`, at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Top figures of
run T11 are from the sign-off run and the project's scripts on the final
layout; run T11 reran the top's finishing stages of run T10 with one
change to the shift-mode SDC, and the flat timing and idle ratio were not
run again on it. The commit is the one that landed the figure's flow or bench.

| Target | Limit | Lane `rrc_lane` | Top `gahnite_rrc` | Run, commit |
|---|---|---|---|---|
| Sample rate | 8 GS/s | . | 8.000 GS/s (testbench, RTL) | workload, e91ad2c |
| Dwell start to first sample | 16 cycles | . | 14 cycles in every run | bench, e91ad2c |
| Underruns in the workload | 0 | . | 0 | workload, e91ad2c |
| Setup at 1.0 GHz | slack >= 0 | +145.8 ps (signoff) | -1.4 ps (signoff, beat_data[100] to coef bank 7 write data), 1 endpoint; missed | L5 d12ae6b, T11 0e1a451 |
| Hold at SS and FF | slack >= 0 | +11.4 ps SS, +5.7 ps FF (signoff) | -6.2 ps FF (FIFO RAM read address, func and shift), -5.3 ps SS shift (scan_in[17]), -12.1 ps FF shift output hold at s_axis_tready (signoff); missed | L5, T11 |
| Clock insertion | 600 ps | 180.4 ps at the last flop from clk_lane (own script) | 523.4 ps at the latest clk_core sink, the FIFO RAM read clock (own script) | L5, T11 |
| Skew outside the schedule | 100 ps | 21.9 ps (signoff and own script) | clk_core 66.6 ps, clk_sym 6.9 ps (own script) | L5, T11 |
| Skew schedule within 15 ps at SS | 15 ps | . | 3 of 8 groups off by 1.3 to 20.6 ps (own script); missed | T11 |
| Hold buffers | 8% lane, 10% top | 3.96% | 5.67% | L5, T11 |
| SLVT cells | 35% | 0% | 0.14% | L5, T11 |
| Idle over full-load standard-cell power | 15% | . | 6.48% (own script, flat final netlists; 7.15 over 110.31 mW; not rerun on T11) | T10 |
| Utilization | 58% lane, 52% top | 57.7% | 51.1% (own script; 50.9% in the flow's figure) | L5, T11 |
| Channels between partitions | 12 um | . | widest 10.824 um (the spine) | T11 |
| Outline | about 2:1 | 44.93 x 84 um | 433.080 x 218.970 um (1.98:1) | L5, T10 |
| Routing layers | M1 to M5 lane, M1 to M7 top | M1 to M5 (signoff) | M1 to M7 | L5, T11 |
| Static IR drop | 1.0% lane, 2.0% top | 0.44% (signoff) | 1.90% VSS, 1.77% VDD (signoff) | L5, T11 |
| DRC and LVS | clean | clean (signoff) | clean (signoff, DRC on 194 of 968 windows) | L5, T11 |
| Cells (estimate) | 24,000 lane, 16,000 top own | 12,087 synthesized at TAPS 12 | 25,115 standard cells | L1 ca54b58, T11 |
| Coverage | 90% lines and branches | 100% | 99.2% lines, 98.1% branches (signoff, run T11) | e91ad2c, T11 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 13 of 13 | 28 of 30, 20 of 20 (signoff, run T11) | e91ad2c, T11 |

`TAPS` is 12, the value nearest the 24,000-cell lane estimate. The lane
cannot reach the estimate at any accepted span, and no logic was added.

## What is closed and what is open

Closed: the specification and interface, the review table, the reference
model and both testbenches (every RTL run passes), the full RTL (frozen),
the lane taken to GDS and signed off, the top taken to GDS with clean
routing, LVS and gate-level simulation (runs T10 and T11), the top's clock
insertion and skew outside the schedule, and the project's own checks
(scan shift, four-state, cell use, clock, floorplan figures, flat timing,
idle ratio, skew schedule), each seen to fail on a bad input, each run on
the final layouts of run T10, and all but flat timing and the idle ratio
run again on those of run T11.

Open, with figures in `signoff/pending` (run T11):

- Setup at SS misses by 1.4 ps at one endpoint, the write data of coef
  bank 7 from the FIFO's beat register.
- Hold at FF misses by 6.2 ps at 8 endpoints in func mode and 9 in shift
  mode, the read address of the FIFO's upper RAM, after a hold repair that
  estimated +20.0 ps before the new buffers were routed.
- Shift-mode hold misses by 5.3 ps at SS from `scan_in[17]` (the shift
  repair works at FF only), and `s_axis_tready` misses its shift-mode
  output hold by 12.1 ps at FF.
- Slew on 31 window nets into the lanes, up to 360.8 ps at SS against
  320 ps, each driven by a BUFx2 from placement.
- Clock-pin slew of 95.9 ps at TT at one output register (limit 60 ps).
- The skew schedule: coef banks 6.5 ps, the accumulator 1.3 ps and the
  FIFO read clocks 20.6 ps beyond the 15 ps window at SS. The schedule ECO
  judges each change on the extraction from before it, which loses the
  parasitics of every net it changes.
- The route stage blocks the lowest M2 track along each lane's spine edge
  only after `pin_access` has loaded the detailed router's copy of the
  design, so the first detailed route does not see the blockage and the
  repair session clears the one violation it leaves (record "Run T10").
- Flat timing and the idle ratio were not run on run T11's layout; their
  figures in `signoff/pending` and the table are run T10's.
- Mutants 3 and 14 of the top survive; no legal port sequence reaches them
  (reasons in Gahnite-RRC verification, section 4).
- The lane and top stage scripts still repeat code of each other.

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
