=============================================
Run T23: the top with the repaired gearbox
=============================================

Run T23 lays out the top again after the gearbox repair, from its
synthesis on, in a clean build folder. Its RTL is that of commit 5fab6da:
the gearbox holds 32 symbols during a dwell's intake and 16 before its
start, the room that it offers the parser counts the level after the
cycle's own restore, move or discard, and the accumulator registers each
cycle's shift one cycle ahead (Gahnite-RRC specification, section 6.2).
The lane's RTL and flow did not change. The lane was laid out again in the
same folder from checkouts of 52bfe4c and 0d145c4, whose lane inputs are
those of 5fab6da, and its sign-off was run on that layout.

1. First layouts of the repair
==============================

The first form of the repair, commit 0d145c4, counted the room after the
cycle's move, so the parser's ready path started at the accumulator. Its
placement read -11.2 ps at SS, with the five worst paths from
``u_phase_acc.step_q[19]`` and ``frac_q[17]`` through the 27-bit add, the
room and the parser into the FIFO head and read pointer, and into the
32-bit gearbox read pointer:

.. code-block:: text

   u_phase_acc.step_q[19] -> beat_data[18]                  -11.2
   u_phase_acc.frac_q[17] -> u_axis_fifo.read_gray[6]       -11.1
   u_phase_acc.step_q[19] -> u_gearbox.read_pointer_q[6]    -10.8
   Stage 4_place: worst slack max -11.2;tns max -672.9

Commit 4934fa0 registers the shift one cycle ahead (``u_phase_acc.shift_q``,
loaded from frac + 16 x step less the current shift), so that the select
tree and the room start at a flop. Its placement read +30.9 ps. Its route
stage stopped in the second round of repair on the global route:

.. code-block:: text

   Global route round 1: worst setup -21.7 ps
   Weak buffers on near-critical paths: 3 sized to BUFx6f
   [ERROR EST-0104] inconsistent parasitics state

The second global route of the session had left pins of some nets without
a route (EST-0026, over 1,000 warnings, first on net ``_00104_``). Commit
1a1d739 makes one round of repair on the global route, and detailed
routing and the ECO stages close what is left, as they did from -28.9 ps
in run T18. Commit 5fab6da then limits the gearbox to 16 symbols before a
start (a short dwell had fitted whole ahead of its start, and the beats
behind it were discarded), and the run was started again from synthesis.

2. Stages
=========

The run is ``make -k -j1 THREADS=14 lane top`` in a checkout of 5fab6da,
with the lane's stages already in the folder. Fourteen threads were used,
one stage at a time, to fit the top's stages into the session.

.. list-table:: Stage results of run T23 (SS, worst setup and FF hold)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +23.1
     - .
     - worst core path ``u_gearbox.fill_q[5]`` to ``beat_data[36]`` at
       +32.6 ps; area 47,098 um2
   * - clock tree
     - +16.9
     - -143.7
     - before hold repair; area 47,269 um2
   * - global route, one round of repair
     - -42.4
     - .
     - worst at ``scan_in[15]`` into ``u_lane_7``; ``clk_core`` worst
       -13.9 ps, ``u_parser.remaining_q[4]`` to ``u_coef_bank_3``;
       65 endpoints repaired; no overflow; hold before its repair
   * - detailed route
     - -10.5
     - .
     - extracted, before the schedule ECO; 10 passes (16,305, 3,839,
       3,166, 456, 193, 54, 19, 7, 7, 0 violations), 80 minutes, peak
       24.1 GB; no antenna violation
   * - schedule ECO
     - +10.0
     - .
     - on placement estimates after the ECO, not a routed figure
   * - shift-mode hold
     - .
     - -68.3 at FF
     - before repair; 717 hold buffers, +6.1 ps estimated after them;
       at SS +20.8 ps, no repair
   * - finishing (func-mode hold)
     - .
     - -48.5
     - on the extracted wires before repair; 771 endpoints, 1,853 hold
       buffers; 3,563 nets and 1,954 lane-pin nets routed again. The
       detailed route ended clean after 15 passes (9,170, 1,977, 1,596,
       464, 243, 114, 49, 49, 7, 7, 6, 6, 1, 1, 0 violations), the
       eighth taking 20 minutes
   * - finishing, end of stage
     - .
     - +2.8
     - the stage's own summary line, ``worst slack max 222.0; worst slack
       min 2.8``; the max figure was not read against a full timing
       report of the stage, so it is not given as the setup (the same
       line of run T22 read 194.5 where its sign-off read +12.1 ps);
       area 47,563 um2

3. The lane
===========

The lane's stages ran in the same folder with ``make -j2 THREADS=8``,
synthesis to clock tree from a checkout of 52bfe4c and the rest from
0d145c4, whose lane RTL, constraints and flow are those of 5fab6da, and
were taken over by the top's run through their content stamps. The lane's sign-off ran on that layout:

.. code-block:: text

   SIGNOFF PASS rrc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: synth_cells=12087 cell_area_um2=2021.5 wire_length_um=63269 power_mw=11.154
            setup_slack_ns=0.14579 hold_slack_ns=0.005691

These are run L5's figures (setup +145.8 ps, hold +5.7 ps, cell area
2,021.5 um2). The lock group is not applicable in that checkout, which has
no locked copy beside it.

4. ECO stage and hold trim
==========================

The run went on in a new session, in a checkout of cfdabc6, whose flow and
RTL are those of 5fab6da, with ``make -k -j1 THREADS=14 lane top``; make
took every finished stage over through its content stamps and started at
the ECO checks.

The ECO checks, one session for each mode and corner on the finishing
stage's database, listed:

.. list-table:: ECO checks of run T23 (worst hold of the listed endpoints)
   :header-rows: 1
   :widths: 16 16 68

   * - Mode, corner
     - Hold (ps)
     - Listed
   * - func SS
     - -6.9
     - 6 hold endpoints (``u_lane_1/scan_in[0]``), 76 electrical pins,
       20 branch sizes
   * - func TT
     - .
     - 30 electrical pins, 41 clock pins
   * - func FF
     - +2.8
     - 2 hold endpoints (FIFO SRAM read addresses), 25 electrical pins
   * - shift SS
     - -56.3
     - 16 hold endpoints, lane scan inputs with the check's 32 ps added
   * - shift TT
     - -25.0
     - 16 hold endpoints, as at SS
   * - shift FF
     - -10.8
     - 18 hold endpoints, as at SS

The ECO stage then worked on 18 hold endpoints, 78 electrical pins and
41 clock pins: no setup endpoint, nine nets split or given a repeater,
two clock leaf nets split with four buffers (``clock_eco_0`` to
``clock_eco_3``), one delay buffer taken out (``sample_out_pad110``,
51.1 ps), 29 drivers sized, 28 hold endpoints added or raised after the
clock edits, and 187 hold buffers on 46 endpoints: 229 cells new or
resized, 308 nets and 1,937 lane-pin nets routed again. Its detailed
route ended clean after 11 passes (8,589, 1,799, 1,099, 370, 149, 89, 62,
34, 34, 6, 0 violations) in 2 hours 14 minutes, peak 23.6 GB; the seventh
pass, the first of the router's guide-tile passes, took 1 hour 12 minutes
for 89 to 62 violations. Its own summary line read ``worst slack max
222.3; worst slack min -3.8``, at FF, the only corner that the stage
loads; area 47,575 um2, 51% utilization.

Sign-off of that layout (``make -k -j2 THREADS=7 signoff``, stopped once
the failures were read) gave:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.003835 ns (at least 0), u_phase_acc.frac_q[18]$_DFFE_PP_/QN
              to u_window.window_delay_q[167]$_DFFE_PP_/SI; 3 of 11339 endpoints miss
         fail hold/shift/FF: the same three endpoints
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 2.015 % (at most 2), 14.1 mV at u_lane_3 (398.136, 81.29)
         fail drop/VDD: 2.017 % (at most 2), 14.1 mV at u_lane_3 (398.328, 81.304)

The three hold misses are scan inputs at FF, -3.8, -2.5 and -0.7 ps:
``u_window.window_delay_q[167]/SI`` and ``[82]/SI`` behind LVT hold
buffers, and ``u_phase_acc.multiple[95]/SI`` straight from
``multiple[201]/QN``, whose capturing clock comes through the ECO's
``clock_eco_3``. None was on the ECO checks' list, which holds hold to
8 ps, so each lost at least 8.7 ps in the ECO stage; where the loss came
from (rerouted neighbours or the clock edits) was not traced.

The hold trim (commit 39d19e9, ``flow/top/hold_trim.tcl``) is a new stage
after the ECO stage: the ECO stage's database and parasitics are kept as
``7_3_eco``, and the trim swaps threshold-voltage flavours, which keep each
cell's footprint and pins, so no wire changes. It read the same three
endpoints as sign-off, to 0.05 ps, and made three swaps:

.. code-block:: text

   hold10705   BUFx2 LVT -> RVT     window_delay_q[167]/SI  -3.84 -> +0.28 ps
   clock_eco_3 BUFx16f RVT -> LVT   multiple[95]/SI         -2.46 -> +0.97 ps
   hold10649   BUFx2 LVT -> RVT     window_delay_q[82]/SI   -0.67 -> +3.78 ps

Its checks, one session a mode and corner on the swapped database:

.. code-block:: text

   func  SS: worst setup   0.50 ps, worst hold 29.41 ps
   func  TT: worst setup 150.53 ps, worst hold 12.28 ps
   func  FF: worst setup 221.71 ps, worst hold  0.28 ps
   shift SS: worst setup 986.28 ps, worst hold 29.41 ps
   shift TT: worst setup 991.07 ps, worst hold 12.28 ps
   shift FF: worst setup 992.02 ps, worst hold  0.28 ps

The check's shift sessions hold ``scan_en`` at 1 as the shift SDC does, so
they do not time the lanes' scan inputs (sign-off does). Setup at SS was
+0.5 ps before the swaps as well (sign-off, ``u_parser.remaining_q[4]``
into the coefficient SRAM ``u_coef_bank_3``, the path that read -13.9 ps
at global route; the SRAM's timing view is typical only). Run on the ECO stage's own database as
a bad input, the check stops: ``worst hold -3.84 ps``, ``FLOW ERROR: hold
trim: func FF misses after the swaps``.

5. Sign-off of the final layout
===============================

Sign-off ran on the final layout with ``make -k -j2 THREADS=7 signoff``
in the same checkout after commit 39d19e9. The lane gave SIGNOFF PASS
(28 passed, the lock group included) with run L5's figures. The top:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 28 passed; failed: ir, goals, record;
                not applicable: frozen, antenna, rebuilt
   FAIL  ir      fail drop/VSS: 2.015 % (at most 2), 14.1 mV at u_lane_3 (398.136, 81.29)
                 fail drop/VDD: 2.017 % (at most 2), 14.1 mV at u_lane_3 (398.328, 81.304)
   FAIL  goals   fail die_area_um2: 96011 (at most 95000)
   FAIL  record  cell_area_um2 3927.3 (3514.1), setup_slack_ns 0.000496 (0.022273),
                 synth_cells 24471 (21240), timed_endpoints 23156 (22048),
                 wire_length_um 4.3055e+05 (3.9447e+05)

The figures of this layout against run T18's sign-off, whose RTL is the
one before the repair:

.. list-table:: Sign-off figures, run T23 against run T18
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T23
     - Run T18
   * - setup, SS
     - +0.5 ps (``u_parser.remaining_q[4]`` to ``u_coef_bank_3``)
     - +22.3 ps
   * - hold, worst of both modes
     - +29.4 ps SS, +12.3 ps TT, +0.3 ps FF
     - +46.7 ps SS, +12.0 ps FF
   * - port skew of ``clk_core``, SS
     - 24.1 ps
     - 41.6 ps
   * - clock-pin slew, TT
     - 47.2 ps
     - 50.3 ps
   * - static IR drop
     - 2.015% VSS, 2.017% VDD (fail)
     - 1.90% VSS, 1.77% VDD
   * - power (sign-off's workload, TT)
     - 185.5 mW
     - 184.6 mW
   * - die
     - 435.780 x 220.320 um, 96,011 um2 (fail)
     - 433.080 x 218.970 um, 94,832 um2
   * - synthesized cells
     - 24,471
     - 21,240
   * - DRC, LVS
     - clean
     - clean

The die follows the synthesized area at the planned 52% utilization, so
the repair's larger gearbox (32 symbols during the intake) made it 1.2%
larger, 1,011 um2 over the outline that the specification fixed from the
RTL at its freeze. The final utilization is 51.0% (own script), so the
die of run T18 would hold this netlist at about 51.6%, within the 52%
+/- 3 points of the target. The floorplan script has to keep the frozen
outline when the RTL changes; that needs a new run from the floorplan.

The static drop is read at one node for each lane, at the lane's centre
(u_lane_3: origin (377.856, 39.312) plus (20.472, 41.992)), where sign-off
puts the lane's 11.15 mW. Every lane has the same power, but the four
lower lanes (R0) read 1.82 to 2.02% and the four upper ones (MX) 0.89 to
1.42%. The top's M6 straps run at a pitch of 5.4 um from y = 3.057 um: at
the lower lanes' centre height (81.304 um) the nearest straps lie 2.65
and 2.75 um away, and at the upper lanes' (176.144 um) 0.29 um. The top's
own cells read at most 1.37% (the FIFO SRAM). Run T18, on the same
floorplan and grid, read 1.90% and 1.77%; what raised the drop by 0.12 and
0.25 points was not traced. An M6 strap through each lane's centre row,
or a finer M6 pitch over the lanes, would be the grid's fix, again from
the power grid stage on.

The record group fails because the figures moved with the new RTL and
layout; ``runs/signoff.csv`` keeps run T18's figures, since this layout is
not signed off.

The project's scripts, run by the same ``make signoff``, passed on this
layout: scan shift (20 chains, 2,312 cycles, 20,642 flops), four-state,
hold buffers (5.12% of the top's own cell area), SLVT (0.17%), insertion
delay (591.4 ps at ``lane_phase[25]``), skew (``clk_core`` 59.4 ps,
``clk_sym`` 4.1 ps), utilization (51.0%), channels (10.824 um) and the root
gate simulation of the netlist, each with its bad case failing.
Flat timing of both levels (both netlists and parasitics) agreed with
sign-off: setup +0.5 ps at SS (``u_coef_bank_3.u_ram/addr_in[4]``), hold
+29.4 ps at SS and +0.3 ps at FF (``u_window.window_delay_q[167]/SI``) in
both modes. The idle ratio passed (7.35%: 8.211 mW idle over 111.645 mW
of standard-cell power under load) and the lane views were compared with
flat timing at 3,152 lane pins. The skew schedule table failed (table
``runs/top_t23_skew_schedule.txt``):

.. code-block:: text

   coef_banks  8    -100   -96.9   -104.8 to -83.9  -78.0  every pin  FAIL by 1.1 ps
   accumulator 44   -60    -33.3   -37.0 to -11.6   -23.5  every pin  FAIL by 33.4 ps
   FAIL: 2 group(s) more than 15 ps from their offset at SS

The accumulator is clocked 33.3 ps ahead of the reference mean, not 60.
The setup ECO after routing read the accumulator branch 59.4 ps from its
target on its estimates and put delay buffers into it, after which it
read 29.3 ps. In run T18 the final table read the accumulator at -61.1
to -58.4 ps. A probe on this run's databases traced the difference
afterwards (below). With the shift registered one cycle ahead, the
select path starts at ``u_phase_acc.shift_q`` and its setup passes
(sign-off times it), so the miss is against the schedule, not against
timing. The coefficient bank miss is ``u_coef_bank_0`` at -83.9 ps.

The probe compared the accumulator branch between the clock stage's
placement estimate and the extraction of ``6_route.spef`` at SS. The
branch's cells and positions are the same in both databases, so neither
routing session changed it. Its chain runs west from ``core_branch_root``
along the spine, whose west half had its M4 and M6 guides at their track
counts in the global route, and its three chain nets were routed well off
the straight line:

.. table:: Accumulator chain nets, placement estimate against extraction (SS)

   ==================== ====== ========== ================== ==================
   Net                  Gap    Routed     Wire delay (ps)    Next stage (ps)
   ==================== ====== ========== ================== ==================
   ``accumulator_net0`` 52 um  130 um     5.2 to 21.5        .
   ``accumulator_net1`` 58 um  103 um     5.7 to 23.1        37.7 to 53.6
   ``accumulator_net2`` 81 um  93 um      6.7 to 18.1        39.4 to 56.8
   ==================== ====== ========== ================== ==================

The three stages took 67 of the branch's 75 ps, while the ordinary
registers' mean moved 6.4 ps. The setup ECO then took the branch's second
delay buffer out but not its first (``accumulator_pad7``, 33.5 ps),
because that buffer's input is the branch root net, which the ECO left
alone. The branch root net's nine pins lie within 1 x 3.5 um; by the ECO's
own measure, the buffer's removal would have left the branch 7.1 ps early.
The setup ECO may now take a delay buffer off a net whose pins lie within
5 um (commit 2d9bf7f).

.. figure:: top_t23_layout.png

   Run T23's final layout (M2 grey, M4 orange, M6 green, M7 blue; the
   SRAMs have no layout and show as gaps).

6. What is not done
===================

The top of the repaired RTL is not signed off: sign-off fails on the
static drop, the die area and the record, and the project's skew schedule
table fails on the accumulator and one coefficient bank. The die and the
drop need a new run (from the floorplan and the power grid stages; commits
cab0963 and 0e041aa), the schedule the setup ECO's change above, and the
record ``signoff run --record`` once the rest passes.

Weaknesses of this run:

- Setup at SS passes by 0.5 ps, on a path into an SRAM whose timing view
  is typical only, and hold at FF by 0.3 ps after the trim.
- The ECO stage's detailed route spent 1 hour 12 minutes in one pass
  (89 to 62 violations); where those violations lay was not read. The
  finishing stage's 15 passes were not read either.
- The three hold misses that the trim mended appeared in the ECO stage
  without being on its check list; their cause was not traced.
- The global route read -42.4 ps after one round of repair, 13.5 ps worse
  than the -28.9 ps from which run T18 closed. Its setup misses are the
  lane scan inputs from their ports (``scan_in[15]`` into ``u_lane_7``
  -42.4 ps, ``scan_in[14]`` -23.2 ps, ``scan_in[7]`` into ``u_lane_3``
  -17.1 ps) and one coefficient bus path (``u_parser.remaining_q[4]`` to
  ``u_coef_bank_3``, -13.9 ps); no path of the gearbox, parser ready or
  accumulator is among them.
- The run used 14 threads instead of the 8 of the earlier top runs, so
  it is not comparable bit for bit with them.
- The second repair round on the global route is taken out, not mended:
  the cause of the unrouted pins after a second global route in one
  session was not traced.
