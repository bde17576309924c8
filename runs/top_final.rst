==========================================
Run T9: top clock tree, routing and GDS
==========================================

Run T9 takes the top ``gahnite_rrc`` from its floorplan to GDS on the
signed-off lane of run L5, with the clock changes that run T7 called for.
Stages: ``make top-place``, ``top-cts``, ``top-route``, ``top-finish`` and
``top-views``, on 8 threads from this run on (``top_threads``), since
detailed routing took 20 minutes a pass on 4 (run T7).

1. Clock pins and mux
=====================

In run T7 the ``clk_core`` pin stood at the west end of the array and the
mux at the west end of the spine, and the far banks, the far lanes and the
east-strip output registers came out 41 to 81 ps late. Run T9 moves
``clk_core`` and ``scan_clk`` to the south edge under the middle of the
array, and the mux to the middle of the spine above them, so that no branch
to a bank, a lane or the east strip is longer than half the array.

The first clock stage of run T9 showed two more causes of delay, read from
the clock paths at SS with placement parasitics:

.. code-block:: text

   clk_core (in)                                   19.8    19.8
   wire8933/Y (BUFx16f_ASAP7_75t_L)                30.2    50.0
   wire8932/Y (BUFx16f_ASAP7_75t_L)                57.9   107.9
   u_clk_mux_core.u_mux/Y (AO22x2_ASAP7_75t_R)    206.9   314.9   38.8 fF, slew 316.6
   spine_trunk_east/Y (BUFx24_ASAP7_75t_R)        170.9   485.8
   u_root_gate_3.u_icg/CLK                         29.9   515.7

- The tree builder moves the driver of a clock net to the middle of its
  sinks. It took the mux back to the west strip, 160 um from the trunk,
  whose wire then loaded the mux with 38.8 fF. The mux is now fixed in the
  spine, and the register tree hangs on a fixed BUFx24 hub beside it.
- The port net's repeaters had been placed toward the mux's old place. The
  mux is now moved before the port nets are repaired, and the port drives
  a BUFx16f at the pin (the port alone took 70 ps over the 140 um wire).

The lane trunk is now two BUFx24 in the middle of the spine, one for the
root gates on each side, in place of a chain of one BUFx24 a column from
the west end.

2. Branches
===========

Each scheduled branch starts from the branch root beside the mux or, where
the register tree passes nearer its sinks, from a net of the tree that can
still reach its target by an estimate of 0.6 ps a um and 80 ps for head
and leaf. A branch that comes out late is built again from an earlier net,
twice at most. Leaves of large branches drive 20 sinks (30 before, when
one leaf in the east strip took 101 ps), and leaf sizes go up to BUFx24.

The FIFO read clocks lie 270 um west of the mux, beyond the window
registers, and no net of the tree reaches them early enough. With the tree
at a mean of 477.8 ps they came out 77.8 ps late, and the tree root was
delayed by 3 buffers until they could be met, which set the final mean.

.. table:: Branch error at SS, run T9 clock stage (ps, + early)

   ================================ ================== ==================
   Branch                           As built           After tuning
   ================================ ================== ==================
   coef banks 0 to 7                -8.3 to +65.4      -0.8 to +12.1
   beam table                       -25.8              +7.0
   accumulator                      -14.7              -7.7
   sample_out                       +55.9              -6.6
   lanes 0 to 7                     +29.6 to +55.2     -8.8 to +14.7
   FIFO read                        -75.6              +4.2
   FIFO write (clk_sym)             -114.2             +9.0
   mean of ordinary registers       480.1              567.9
   ================================ ================== ==================

Every branch is within 15 ps of its target at this stage, against 41 to 81
ps off in run T7, and the mean of 567.9 ps is 8.3 ps lower than T7's. The
tuning used 73 delay buffers, 3 of them at the root of the clk_core tree.
These figures use placement parasitics, with the clock wires estimated on
M5 and no OCV derates; the routed table is in section 5.

3. FIFO macros on the M4 tracks
===============================

The first detailed route of run T9 found 13,460 violations after its first
pass, 116 of them rect-only markers on M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Rect Only            0      0      0      0      0    116      0      0      0      0      0      0
   eolKeepOut           0   3384      0    355      0    774      0    726      0     54      0      0

Its log warned that no routing track passes through the centre of the
upper FIFO macro's pins. A scan of the pins of the FIFOs, two banks and
the beam table against the M4 track grid found all 210 pins of
``u_axis_fifo.u_ram_upper.u_ram`` 8 nm off the tracks, against 2 pins of
each of the others (their supply pins): the FIFOs were stacked
28 + 1.08 um apart, which is not a whole number of 0.048 um pitches. The
run was stopped, and the floorplan now steps the FIFOs by whole pitches
(29.088 um). Placement, the clock stage and routing were run again from the
floorplan; the figures in this record are from that second pass.

4. Placement and global route
=============================

.. code-block:: text

   Stage 4_place: worst slack max 41.3;tns max 0.0;Design area 46725 um^2 51% utilization.
   Stage 5_cts: worst slack max 19.9;tns max 0.0;Design area 46864 um^2 51% utilization.
   Stage 6_1_global_route: worst slack max -23.6;tns max -828.4;Design area 46870 um^2 51% utilization.

Global routing ended with no overflow (adjustments 0.15 on M2 to M5 and
none on M6 and M7, as in run T7). Setup after the repairs at global route
was -23.6 ps, on paths from the accumulator into the window registers
(section 6).

.. code-block:: text

   M2             1667976        164257            9.85%             0 /  0 /  0
   M6             1865641        171860            9.21%             0 /  0 /  0
   Total         11000171        663093            6.03%             0 /  0 /  0

5. Detailed route
=================

With the FIFOs on the tracks, detailed routing on 8 threads converged in
eight passes and 38 minutes (peak 24 GB), against a first pass of 20
minutes on 4 threads in run T7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11670.
   [INFO DRT-0199]   Number of violations = 2046.
   [INFO DRT-0199]   Number of violations = 1454.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations

6. Skew schedule on the routed database
=======================================

On the extracted wires at SS, without derates, the register tree's mean
fell from 567.9 to 523.3 ps, while the branches, chains of BUFx24 with
100 um of wire between stages, did not speed up alike. Every clk_core
branch came out late, and the accumulator lost its lead:

.. code-block:: text

   Setup on extracted parasitics at SS: worst -52.1 ps
   Schedule, routed, SS, no derates: clk_core mean 523.3 ps, clk_sym mean 266.9 ps
     coef banks 0 to 7     -34.1 to -14.7 ps to their targets
     accumulator           -58.6 ps
     sample_out            -53.0 ps
     lanes 0 to 7          -45.0 to -16.3 ps
     fifo_read             -18.5 ps

``repair_timing -setup`` on this database stopped with a segmentation
fault in ``RepairSetup::repairEndpoint``. The stage ``make top-setup-eco``
(``flow/top/setup_eco.tcl``) therefore repairs the schedule instead: it
takes delay buffers out of each late branch, one at a time and latest
first, while that brings the branch nearer its target, then gives each
branch still early by more than 5 ps one BUFx2 at its head if that helps.
It took 20 buffers out and put 2 in:

.. code-block:: text

   Setup after the schedule ECO, with the changed nets as extracted before: worst 5.4 ps
   Schedule, after 20 delay buffers taken out and 2 put in: clk_core mean 523.0 ps
     coef banks 0 to 7     -15.0 to +13.1 ps to their targets
     beam table            -11.3 ps
     accumulator           +2.7 ps
     sample_out            +8.8 ps
     lanes 0 to 7          -15.8 to +11.9 ps
     fifo_read             -15.9 ps
     fifo_write            +10.7 ps

The two BUFx2 (about 33 ps each) overshot: the FIFO read clocks went from
16.9 ps early to 15.9 ps late, and bank 1 from 18.2 ps early to 15.0 ps
late. Lanes 3 and 7 are 15.8 ps late with no delay buffer left to take
out. These figures carry the changed nets' old parasitics; the routed
table of section 8 is the one that counts.


7. Shift mode
=============

In shift mode ``scan_clk`` drives both trees through the two clock muxes,
so paths between ``clk_sym`` and ``clk_core`` registers, asynchronous in
func mode, are timed as paths of one clock. On the clock stage's database
at FF, shift-mode hold was -210.5 ps at the ``clk_core`` synchronizers'
first stages (TNS -10,700 ps), because the ``clk_sym`` tree is short and
its mux stands in the west strip:

.. code-block:: text

   u_axis_fifo.u_publish_gray_to_core.first_stage[2]$_SDFF_PP0_/D   601.1  390.6 -210.5 (VIOLATED)

An OpenROAD session holds one mode. Loading a second with ``read_sdc
-mode`` stopped OpenSTA with a segmentation fault, and swapping the SDC in
a session (``delete_clock``, then the shift SDC) crashed it too (ORD-2018).
Shift mode therefore has its own session, ``make top-shift-hold``
(``flow/top/shift_hold.tcl``), at FF on the routed database. It puts delay
buffers in front of the ``clk_sym`` mux's ``scan_clk`` input until the two
trees' means are within 8 ps under ``scan_clk``, which leaves func mode
untouched, and then repairs shift-mode hold:

.. code-block:: text

   Shift balance: clk_core mean 459.7 ps, clk_sym mean 317.9 ps, gap 141.9 ps
   Shift balance: clk_core mean 459.7 ps, clk_sym mean 457.4 ps, gap 2.4 ps
   Shift balance: 11 delay buffers at the clk_sym mux's scan_clk input
   Shift hold after the balance: worst -88.2 ps
   [INFO RSZ-0046] Found 407 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2278 hold buffers.

In a trial of this stage on the first route's global-route database, the
worst misses after the balance were scan paths from early to late schedule
groups (``u_phase_acc.frac_q[8]`` into ``restore_step[10]/SI``, -122.9 ps)
and the FIFO write data from the ``s_axis_tdata`` ports (-114 ps), whose
input budget counts from the mean arrival. The endpoints of this run's
repair were not listed one by one.

8. Finishing run
================

The finishing run (``flow/top/finish.tcl``) opens the shift-mode session's
database with the fast corner, repairs func-mode hold, routes the changed
nets, fills, extracts and writes the GDS with the lanes merged.

- Func-mode hold on the extracted wires was +6.0 ps at FF after the
  shift-mode buffers, so no func-mode hold buffer went in.
- The first ECO route stopped with ``[ERROR DRT-1231] Pin
  u_lane_4/win_data[153] does not have access point``, on a net that no
  session had touched. Every net on a lane pin (1,707 nets) is now routed
  again with the changed ones.
- The second finishing run ended with 0 violations, but sign-off's LVS
  found 2,291 nets open, each a hold buffer's output (``net10276
  (hold10283/Y on M1 at 12.402 121.194 um does not reach _19920_/A)``).
  The global router's incremental window routes only nets made or changed
  inside it; a net made in an earlier session and only reconnected there
  got no guides, and detailed routing skipped it without a message. Each
  listed net is now made anew inside the window, and the run stops if any
  net to be routed has no guides. The third finishing run then gave LVS
  PASS (section 10).
- After the second finishing run, ``make -o build/gahnite_rrc/7_final.odb
  top-signoff`` made make rebuild the whole finishing group, and stopping
  it deleted ``7_final.odb`` (``.DELETE_ON_ERROR``). ``-o`` must not be
  used on a member of a grouped target. The third finishing run rebuilt
  every final file from the scripts, and every figure below is from it.

.. code-block:: text

   Detailed route after the ECO: 0 violations
   Cell area 3389.5 um2, macros and lanes 43451.7 um2, core 92079.7 um2, utilization 50.9%
   Hold buffers 2278, 166.1 um2, 4.90% of cell area
   SLVT cells 104 of 24712, 0.4%

9. Skew schedule, routed
========================

``make top-skew-schedule`` on the final layout, one corner a session,
without derates:

.. code-block:: text

   SS: mean arrival at 2907 ordinary registers 560.0 ps
   FF: mean arrival at 2907 ordinary registers 338.4 ps
   Group       Pins Intended (ps) SS mean (ps) SS range (ps)    FF mean (ps) Verdict
   coef_banks  8    -100          -136.4       -149.3 to -122.6 -114.0       FAIL by 34.3 ps
   beam_table  1    -100          -124.8       -124.8 to -124.8 -96.5        FAIL by 9.8 ps
   accumulator 44   -60           -98.7        -100.1 to -96.4  -69.4        FAIL by 25.1 ps
   window      256  +0            -12.1        -27.6 to +0.5    -11.5        pass
   sample_out  193  +0            -43.3        -56.2 to +2.5    -48.6        FAIL by 28.3 ps
   fifo_read   2    +0            -16.6        -16.6 to -16.6   -25.1        FAIL by 1.6 ps
   lanes       8    +0            -34.6        -47.3 to -20.3   -48.3        FAIL by 32.3 ps
   ordinary    2651 +0            +1.2         -27.8 to +42.3   +1.1         pass

The schedule ECO of section 6 met the window within 16 ps on the route's
extraction, where the ordinary mean was 523 ps. On the final extraction
the ordinary mean is 560.0 ps and every branch is early by 25 to 49 ps
from the mean's rise alone. The cause of the 36 ps rise between the two
extractions (the clock nets were not rerouted by the ECO; the lane-pin
nets around the spine were) was not found in this run. Two lessons stand:
the schedule must be trimmed on the final extraction, after every ECO
route, and the tree's mean must stay well under 600 ps, since the latest
register is now 632.4 ps at SS.

10. Project checks and flat timing on the final layouts
=======================================================

``make top-checks`` and ``make flat-checks`` on run T9's final top with
the L5 lane. The lines are the scripts' own.

.. code-block:: text

   PASS scan: 20 chains of gahnite_rrc shift 2178 cycles, 20365 flops
   PASS four_state: gahnite_rrc: 597 core edges, 373 symbol edges, 0 unknown values, smp_valid high 64 cycles
   PASS hold_buffers: 4.90% of standard-cell area (2278 cells, 166.1 of 3389.5 um2), limit 10%
   PASS slvt_cells: 0.42% of standard cells (104 of 24712), limit 35%
   FAIL insertion_delay: 632.4 ps at u_gearbox.entry_q[58]$_DFFE_PP_/CLK, limit 600 ps
   FAIL skew clk_core: 181.9 ps, 450.5 ps at smp_data[108]$_SDFFCE_PN0P_/CLK to 632.4 ps at u_gearbox.entry_q[58]$_DFFE_PP_/CLK (3029 sinks, 134 offset), limit 100 ps
   FAIL skew clk_lane3: 109.3 ps, 476.9 ps at u_lane_3 registers to 586.2 ps at u_lane_3 registers (1 sinks, 0 offset), limit 100 ps
   PASS skew clk_sym: 51.7 ps, 231.4 ps at u_axis_fifo.beats_left[4]$_SDFFE_PP0P_/CLK to 283.1 ps at u_axis_fifo.publish_pointer[2]$_SDFFE_PP0P_/CLK (59 sinks, 0 offset), limit 100 ps

``make top-floorplan-figures`` on the final database:

.. code-block:: text

   PASS utilization: 51.1% of the core, target 52% +/- 3 points
   PASS channels: widest 10.824 um, u_lane_7 south to u_lane_3 (22 channels of 8 partitions), limit 12 um

The lane clocks' skew is the spread that the lane's SS view gives between
its earliest and latest register (the clock report reads a lane as one
sink with a minimum and a maximum arrival); all eight lanes read 106.5 to
109.3 ps. The lane's own sign-off gives 21.9 ps of skew at its registers,
so this item reads the view's minimum and maximum clock arcs, which mix
its fastest and slowest paths; that reading was not checked further in
this run and stands as a miss.

Flat timing in sta, both levels' final netlists with their SPEF, each mode
and corner in a session of its own:

.. code-block:: text

   FIGURE func_SS_setup_all_ps -112.8 (s_axis_tready$_DFF_P_/D)
   FIGURE func_SS_hold_all_ps 11.5 (lane_phase[8]$_DFFE_PP_/D)
   FIGURE func_FF_setup_all_ps 168.4 (smp_data[61]$_SDFFCE_PN0P_/SI)
   FIGURE func_FF_hold_all_ps -24.9 (lane_phase[8]$_DFFE_PP_/D)
   FIGURE func_FF_hold_samples_ps -1.5 (smp_data[11]$_SDFFCE_PN0P_/D)
   FIGURE shift_SS_hold_all_ps -112.5 (u_axis_fifo.commit_pointer[1]$_SDFFE_PP0P_/D)
   FIGURE shift_FF_hold_all_ps -46.9 (u_axis_fifo.u_ram_lower.u_ram/wdata_in[58])
   FAIL flat_timing func_SS: 1 negative slacks (see func_SS.rpt)
   FAIL flat_timing func_FF: 2 negative slacks (see func_FF.rpt)
   FAIL flat_timing shift_SS: 2 negative slacks (see shift_SS.rpt)
   FAIL flat_timing shift_FF: 3 negative slacks (see shift_FF.rpt)

The idle ratio, from the bench's workload and idle runs on the flat final
netlists with both levels' SPEF:

.. code-block:: text

   workload: BENCH PASS on the netlist, window 714.0 to 1514.0 ns
   idle: BENCH PASS on the netlist, window 620.0 to 3121.0 ns
   PASS idle_ratio: idle 7.140 mW over workload 110.154 mW of standard-cell power is 6.48%, limit 15%

These two netlist runs pass, from the simulator's own start state, while
sign-off's gate-level runs from random and all-ones starts fail (section
11).

Diagnosis, as far as this run read the paths:

- Setup at SS into ``s_axis_tready`` (-112.8 ps) is an input-port path in
  the clk_sym domain. The shift-mode session levelled clk_sym under
  scan_clk only, so func mode is not the cause; the port budget counts
  from the mean arrival of clk_sym, and the path was not read further.
- Setup into ``u_coef_bank_7`` (-34.8 ps at SS) runs from the parser's
  ``beat_data`` across the array to the far bank, which the final
  schedule clocks 34 ps earlier than planned (section 9).
- Func hold at FF into ``lane_phase[8]`` (-24.9 ps) runs from the
  accumulator, which the final extraction left 39 ps earlier than
  planned, into an ordinary register: the schedule error of section 9,
  met by no hold buffer because the finishing run's hold repair saw +6.0
  ps on the route's extraction.
- Shift-mode hold at the FIFO and its pointers: the shift session levelled
  the trees at FF on the route's extraction; at SS the gap differs.

11. Sign-off
============

``signoff run signoff/gahnite_rrc.toml`` in full on run T9's final layout
(8 cores, 24 minutes), both modes and every corner. The tool's summary and
its failed items:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 394 s
   PASS  grid         7 of 7 items passed, 573 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  crossings    6 of 7 items passed, 100 s
     fail synchroniser/u_axis_fifo.publish_gray: ... stage 1 of 2 (u_axis_fifo.u_read_gray_to_sym.first_stage[6])
          must feed one flip-flop of its own clock and nothing else, and feeds scan_out[16], u_axis_fifo.read_gray_at_sym[6]
   FAIL  gatesim      0 of 24 items passed, 103 s
     fail synth/test=idle: fails from seed1, seed3, ones: BENCH FAIL idle cycle 3160: stat_pkt_drop pulsed 62 times
     fail final/test=workload: fails from seed1, ones: BENCH FAIL workload cycle 714: dwell 0 sample cycle 0: smp_data ...
   FAIL  electrical   7 of 13 items passed, 655 s
     fail slew/func/SS: 61 pins over; worst u_clk_mux_sym.u_mux/B2 0.6684 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 655 s
     fail setup/func/SS: -0.11275 ns (at least 0), s_axis_tdata[122] to s_axis_tready$_DFF_P_/D; 24 of 10790 endpoints miss
     fail hold/func/FF: -0.024915 ns (at least 0), u_phase_acc.step_q[16]$_DFFE_PP_/QN to lane_phase[8]$_DFFE_PP_/D; 35 of 10785 endpoints miss
     fail hold/shift/SS: -0.091464 ns (at least 0), s_axis_tlast to u_axis_fifo.commit_pointer[1]$_SDFFE_PP0P_/D; 161 of 10790 endpoints miss
   FAIL  clocks       9 of 13 items passed, 983 s
     fail slew/func/TT: 124.68 ps (at most 60), smp_data[4]$_SDFFCE_PN0P_/CLK; 32 of 3203 pins over
     fail port_skew/func/TT/clk_core: 0.052321 ns (at most 0.05), smp_data[108]$_SDFFCE_PN0P_/CLK at 0.3512, mean 0.4036
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for gahnite_rrc: run once with --record, and commit it
   SIGNOFF FAIL gahnite_rrc (not signed off): 24 passed; failed: gatesim, crossings, slack, clocks, electrical, record

A second full run with ``--record`` gave the same verdict and figures and
wrote the top's 18 figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gahnite_rrc (not signed off): 24 passed; failed: gatesim, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

IR drop was 1.90% on VSS and 1.77% on VDD against 2%, LVS found 0 of
26,543 nets open and 0 shorts, and the DRC check passed: the deck's 258
rules ran on 194 of the die's 968 windows, drawn by the tool, and 78,278
markers lay in 17 rules that the tool does not judge because stock blocks
break them too. The SRAMs have no layout and were taken as their LEF pins. Figures: 21,179 synthesized cells, die 94,879 um2, core 92,080 um2, cell
area 3,389.5 um2, 386,630 um of wire, 184.19 mW (the lanes counted with
11.15 mW each from their own run).

Diagnosis of the items that this run did not cover above:

- crossings: chain 16 (the clk_sym flops) was stitched by location and
  ends on a synchronizer's first stage. The stitching at placement must
  keep first stages off chain ends; the fix needs placement and everything
  after it again.
- gatesim: both netlists fail from some starts and not from others (seed
  2 passes on both, seed 3 on the final netlist only), and the RTL bench,
  which Verilator starts from zeros, passes, as does the formal
  equivalence. This points at state that reset does not clear and that
  reaches the outputs after reset; the failing registers were not found in
  this run, and the RTL is not frozen while this stands. One known case:
  the drop-toggle path from clk_sym to clk_core is left uncleared on
  purpose (``rrc_axis_fifo``), so one spurious ``stat_pkt_drop`` can follow
  a random start; 62 pulses in the idle run point at drops repeated on the
  clk_sym side as well, which was not traced.
- electrical: the ``test_mode`` net runs from its south-edge pin to both
  clock muxes with no buffer, since case analysis holds it and repair
  skips it.
- clocks: the sample_out leaves in the east strip drive long wires at a
  slew of 124.7 ps at TT, and the port registers spread past 50 ps once
  the schedule moved (section 9).
