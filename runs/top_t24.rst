========================================================
Run T24: the top in the frozen outline with lane straps
========================================================

Run T24 lays out the top of the repaired gearbox again, from its
floorplan on, to mend run T23's sign-off failures. Its RTL, netlist and
lane are those of run T23 (the top's synthesis ran again and wrote the
same netlist, md5 ``1ce46a53``). Three flow changes go into it:

- The floorplan keeps the outline fixed at RTL freeze, 433.080 x 218.970
  um (94,831 um2), instead of sizing the die from the synthesized area at
  52% (commit cab0963). Run T23's die, 435.780 x 220.320 um, was 1,011 um2
  over the specification's 95,000 um2. The stage plans 52.7% for the
  grown netlist on this core and stops outside 52% +/- 3 points; a 500 x
  250 um die was refused at 39.8%.
- Each lane has M6 straps of its own, pitch 5.4 um, with a VSS and a VDD
  strap 0.192 um either side of its centre row, joined to the M7 straps
  (commit 0e041aa). Sign-off's static drop draws each lane's power on its
  M5 straps at that row; in run T23 the core's M6 straps passed 2.65 um
  from the lower lanes' centre row, and the lower lanes read up to 2.02%.
  The stage stops if a lane lacks a strap of either net within 0.2 um; on
  the old grid it stops at ``u_lane_0`` (1.695 um).
- The setup ECO may take a schedule delay buffer off a tree net whose
  pins lie within 5 um (commit 2d9bf7f). Run T23's accumulator branch
  kept its first pad, on the branch root net, and ended 29.3 ps late
  (record "Run T23", section 5).

A probe of the power grid, on this outline before placement with only the
lanes' 11.15 mW each on ``VDD``, read a worst drop of 1.76% with the
core's straps over the lanes and 1.11% with the lanes' own. It is a probe
of the grid, not sign-off's figure, which adds the top's own cells.

1. Stages
=========

The run is ``make build/gahnite_rrc/6_route.odb THREADS=14`` and then
``make top THREADS=14`` in the main checkout. The first ran on the
floorplan and power grid changes before they were committed as cab0963
and 0e041aa, with the same content; the second ran at commit b3a4913,
whose flow is that of 2d9bf7f. The lane's stages
were taken over from run T23 through their content stamps. Fourteen
threads were used, one stage at a time.

.. list-table:: Stage results of run T24 (SS, worst setup and FF hold)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +23.6
     - .
     - area 47,099 um2
   * - clock tree
     - +11.7
     - -143.1
     - before hold repair; area 47,263 um2
   * - global route, one round of repair
     - -48.3
     - .
     - TNS -213.6 ps; 153 endpoints repaired; no overflow; area 47,374
       um2
   * - detailed route
     - -33.3
     - .
     - extracted, before the schedule ECO, at
       ``u_phase_acc.shift_q[1]`` from ``frac_q[6]``; 8 passes (16,056,
       3,992, 3,379, 456, 62, 22, 10, 0 violations), 44 minutes, peak
       23.9 GB
   * - schedule ECO
     - -2.3
     - .
     - on placement estimates after the ECO, not a routed figure; one
       delay buffer out, 13 in
   * - shift-mode hold
     - .
     - -98.6 at FF
     - before repair; 841 hold buffers at FF, 7 at SS (-14.7 ps before)
   * - finishing (func-mode hold)
     - .
     - -48.6
     - on the extracted wires before repair; 1,908 hold buffers; 3,758
       nets and 1,948 lane-pin nets routed again; clean after 10 passes
       (10,490, 2,305, 1,658, 442, 179, 59, 20, 1, 1, 0), 34 minutes
   * - finishing, end of stage
     - .
     - -4.8
     - the stage's own summary line at FF; area 47,576 um2

The schedule ECO read the accumulator 15.9 ps late on the extracted
wires. With the new rule it took the branch's first pad off the branch
root net (+13.2 ps, early) and put a BUFx2 SLVT at its head (-5.7 ps).
``sample_out`` stayed 23.8 ps late, as it has no pad on a net that may
lose one.

2. ECO stage
============

The ECO checks listed:

.. code-block:: text

   ECO check func SS: 8 hold, 4 setup, 80 electrical, 0 clock pins, 6 branch drivers
   ECO check func TT: 2 hold, 0 setup, 13 electrical, 45 clock pins, 0 branch drivers
   ECO check func FF: 2 hold, 0 setup, 23 electrical, 0 clock pins, 0 branch drivers
   ECO check shift SS: 18 hold, 0 setup, 80 electrical, 0 clock pins, 0 branch drivers
   ECO check shift TT: 18 hold, 0 setup, 13 electrical, 45 clock pins, 0 branch drivers
   ECO check shift FF: 18 hold, 0 setup, 23 electrical, 0 clock pins, 0 branch drivers

The ECO stage worked on 4 setup endpoints, 18 hold endpoints, 99
electrical pins and 45 clock pins: 52 cells on the missing setup paths
swapped to SLVT, eleven nets split or given a repeater, two clock leaf
nets split with four buffers, one delay buffer taken out
(``sample_out_pad107``, 25.7 ps), 25 drivers sized and 81 hold buffers on
18 endpoints. Unlike run T23, the clock edits moved no hold endpoint
below its target. 167 cells were new or resized, and 280 nets and 1,940
lane-pin nets were routed again.

Its detailed route ended clean after 8 passes (8,935, 1,635, 1,112, 287,
91, 41, 34, 0 violations) in 52 minutes, peak 23.8 GB. Its summary line
read ``worst slack max 216.1; worst slack min 7.4`` at FF; area 47,587
um2.

The hold trim found no endpoint under its 0.1 ps target and made no swap.
Its checks, one session a mode and corner:

.. code-block:: text

   func  SS: worst setup  12.31 ps, worst hold 37.64 ps
   func  TT: worst setup 171.37 ps, worst hold 18.52 ps
   func  FF: worst setup 216.12 ps, worst hold  7.43 ps
   shift SS: worst setup 979.58 ps, worst hold 18.73 ps
   shift TT: worst setup 984.93 ps, worst hold 13.80 ps
   shift FF: worst setup 988.15 ps, worst hold  7.42 ps

From the floorplan to the final files the run took 3 hours 19 minutes
(03:12 to 06:31 by the logs' times).

3. Sign-off of the final layout
===============================

The lane's sign-off (``make lane-signoff THREADS=7``) ran while the top's
views were written, and the rest of ``make signoff`` as ``make -k -j2
THREADS=7 lane-checks idle-ratio-simulate top-signoff top-checks
top-skew-schedule flat-checks``, in the main checkout at commit b3a4913.
The lane gave SIGNOFF PASS, 28 passed, with run L5's figures. The top:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 29 passed; failed: electrical, record;
                not applicable: frozen, antenna, rebuilt
   FAIL  electrical  fail slew/func/SS: 5 pins over; worst _24669_/B 0.3508 ns (at most 0.32),
                     _42354_/B2 0.3355 ns (at most 0.32)
                     fail slew/shift/SS: the same five pins
   FAIL  record      cell_area_um2 3940.4 (3514.1), synth_cells 24471 (21240),
                     timed_endpoints 23156 (22048), wire_length_um 4.3509e+05 (3.9447e+05)

The figures against run T23's sign-off:

.. list-table:: Sign-off figures, run T24 against run T23
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T24
     - Run T23
   * - setup, SS
     - +12.3 ps
     - +0.5 ps
   * - hold, worst of both modes
     - +37.6 ps SS, +13.8 ps TT, +7.4 ps FF
     - +29.4 ps SS, +12.3 ps TT, +0.3 ps FF
   * - port skew of ``clk_core``, SS
     - 47.2 ps (limit 50), at ``stat_beat_drop``
     - 24.1 ps
   * - clock-pin slew, TT
     - 58.9 ps (limit 60), at ``u_window.window_delay_q[94]``
     - 47.2 ps
   * - static IR drop
     - 1.30% VSS, 1.37% VDD, both at the FIFO SRAMs
     - 2.015% VSS, 2.017% VDD (fail)
   * - power (sign-off's workload, TT)
     - 185.5 mW
     - 185.5 mW
   * - die
     - 433.080 x 218.970 um, 94,832 um2
     - 435.780 x 220.320 um, 96,011 um2 (fail)
   * - DRC, LVS
     - clean
     - clean

The five slew misses are loads of one net, ``_00476_``, the output of
``u_phase_acc.frac_q[22]`` (SDFHx2) with six loads. The ECO check listed
the same five pins and a sixth at 379.7 to 431.0 ps. A listed net of fewer
than eight loads gets a repeater only for loads 60 um or more from its
driver, and none is, so the ECO stage's only change on it was the flop one
threshold voltage faster (RVT to LVT), which left 328.9 to 350.8 ps. In
run T23 the same net had eleven loads and was split. The ECO stage needs
a rule for a short net of few loads whose driver is too weak, for
example a buffer beside the driver; that needs another ECO stage run.

The worst static drop is now at the FIFO SRAMs, as in the top's own cells
of run T23 (1.37%); the lanes no longer set it. The record group fails
because the figures moved with the new RTL; ``runs/signoff.csv`` keeps
run T18's figures, since this layout is not signed off.

The project's scripts on this layout passed on scan shift (20 chains,
2,312 cycles, 20,642 flops), four-state, hold buffers (5.25%), SLVT
(0.42%), skew (``clk_core`` 67.2 ps, ``clk_sym`` 2.5 ps), utilization
(51.7%), channels (10.824 um), root gates, the idle ratio (7.33%) and the
lane view comparison at 3,152 pins. They failed on:

- insertion delay: 608.3 ps at ``stat_beat_drop`` against 600 ps, the
  latest ``clk_core`` register and also the one that sets the port skew;
- the skew schedule table (``runs/top_t24_skew_schedule.txt``):

  .. code-block:: text

     coef_banks  8    -100   -97.0   -105.3 to -71.5  -82.0  every pin  FAIL by 13.5 ps
     accumulator 44   -60    -54.1   -56.6 to -49.4   -41.2  every pin  pass
     sample_out  193  +0     +17.5   +2.7 to +34.4    -11.4  mean       FAIL by 2.5 ps

  The accumulator passes, with its first pad taken off in the schedule
  ECO. ``u_coef_bank_4`` is clocked 28.5 ps later than the schedule's
  -100 ps; the schedule ECO read bank 4 8.1 ps late on its estimate and
  left it unchanged. The output registers stayed late, as the ECO
  read them 23.8 ps late and had no pad it may take out; the ECO stage
  took one (``sample_out_pad107``) out for the port skew;
- flat timing of both levels: the same five slews at SS, and in shift
  mode at FF a hold of -9.9 ps at ``u_dwell_seq.time_q[5]/D``, where
  sign-off reads the worst shift-mode hold at FF as +7.4 ps at another
  endpoint. Why the two differ at this endpoint was not traced.

.. figure:: top_t24_layout.png

   Run T24's final layout (M2 grey, M4 orange, M6 green, M7 blue; the
   SRAMs have no layout and show as gaps).

4. What is not done
===================

The top is not signed off: electrical fails on one net, and the record
waits for a passing layout. The next step is an ECO rule for a short net
whose driver cannot reach the slew limit, run as the ECO stage again on
this run's finishing database (about 1 hour 15 minutes with the ECO
checks), then sign-off and ``signoff run --record`` once the rest passes.

Weaknesses of this run:

- Port skew passes by 2.8 ps and clock-pin slew by 1.1 ps; the insertion
  delay script fails by 8.3 ps at the register that sets the port skew.
- The skew schedule table fails on a coefficient bank and on the output
  registers' mean, and flat timing's shift-mode hold miss at FF is not
  explained.
- The global route read -48.3 ps after one round of repair and the
  detailed route -33.3 ps (``u_phase_acc.frac_q[6]`` to ``shift_q[1]``);
  the ECO stage closed setup with 52 SLVT swaps.
- The run used 14 threads, as run T23 did.
