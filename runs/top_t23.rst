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

4. What is not done
===================

The run was stopped in the ECO checks that follow the finishing stage, to
land this record. The ECO stage, the top's sign-off, flat timing and the
project's scripts were not run on this layout, and no layout picture was
made (it is drawn from the final GDS). Nothing in this record is a sign-off
verdict for the top. The build folder keeps every finished stage, so a
``make`` of the same files starts again from the first unfinished one.

Weaknesses seen so far:

- The global route read -42.4 ps after one round of repair, 13.5 ps worse
  than the -28.9 ps from which run T18 closed. Its setup misses are the
  lane scan inputs from their ports (``scan_in[15]`` into ``u_lane_7``
  -42.4 ps, ``scan_in[14]`` -23.2 ps, ``scan_in[7]`` into ``u_lane_3``
  -17.1 ps) and one coefficient bus path (``u_parser.remaining_q[4]`` to
  ``u_coef_bank_3``, -13.9 ps); no path of the gearbox, parser ready or
  accumulator is among them. Hold, not yet repaired at that stage, read
  -172.0 ps at ``scan_in[0]`` into ``u_lane_0``.
- The run used 14 threads instead of the 8 of the earlier top runs, so its
  detailed route is not comparable bit for bit with them.
- The finishing stage routes 1,853 hold buffers, three times as many as
  the shift-mode stage, and its detailed route needed 15 passes, two of
  them at 49 violations. Where those violations lay was not read.
- The second repair round on the global route is taken out, not mended:
  the cause of the unrouted pins after a second global route in one
  session was not traced.
