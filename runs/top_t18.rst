=====================================================
Run T18: the top on lane views with derated checks
=====================================================

Run T18 rebuilds the top from its floorplan on lane timing views whose
setup and hold arcs carry the lane's derates. It ran in a checkout of its
own over the build folder of a clean rebuild of commit e90500a, which had
built the lane (byte-identical netlist to run L5's) and the top's
synthesis before it was stopped; make found both unchanged in content and
rebuilt the lane views and every top stage after them. It started at
commit e9692c4 (23:01). Its checkout moved to commit c6d3170 at 00:50,
during the finishing stage, so that the top's own views would not hang
(section 1); every stage after the finishing stage ran with it. The
commits in between change the view writer, add a negative case and
remove an unused proc from ``flow/common.tcl``, which no stage that
builds the layout calls. Since ``flow/common.tcl`` changed in content, a
later make in this build folder would run every stage again, so
``make handoff`` was not run on it. Threads are
pinned at 8 for the top and 4 for the lane, and make ran as ``make -k -j2
THREADS=8 signoff``.

1. The changes
==============

Lane views with derated check arcs (commit e9692c4)
   ``write_timing_model`` sets the SDC's derates aside while it builds a
   model, so each setup and hold arc of the lane held the lane's clock
   latency and data delay without on-chip variation. The top derates only
   delay arcs, and a check arc is a constraint, so that variation was lost
   at the top. ``flow/timing_view.tcl`` now times every input's check paths
   again with the derates on and writes those margins over the model's,
   after the same paths timed without derates have given the model's own
   values. On the lane's routed layout the arcs moved by +9.8 to +16.6 ps
   at SS, +9.3 at most at FF:

   .. code-block:: text

      Timing view: 1464 check values derated, largest change +16.6 ps (lane_rst_n rise max ^)
      Timing view: 1464 check values derated, largest change +9.3 ps (lane_rst_n fall max ^)

   The scan inputs' hold arcs moved +10.3 to +11.4 ps at SS, which is most
   of the 12.1 and 17.4 ps by which flat timing had read their paths below
   the views in runs T16 and T16b.

Full timing update before the recheck (commit c6d3170)
   At the top, the recheck's first search had not ended after 25 minutes
   in a trial on this run's clock-tree database: write_timing_model leaves
   the arrivals out of date. A full update comes first now, and only the
   inputs with a check arc in the model are searched. The trial then took
   82 s, and the top's SS view in this run 6 minutes with its clock
   arrivals.

2. Flow
=======

Placement gave the figures of runs T15 to T17 (``worst slack max 22.0;
worst slack min -48.5``), and the clock tree read hold at -121.4 ps
(-114.8 ps in run T15), since the lane inputs' hold arcs are stricter.
Global routing had no overflow, and the detailed route ended clean in
36 minutes (peak 23.1 GB):

.. code-block:: text

   Stage 6_1_global_route: worst slack max -28.9;worst slack min -134.7;tns max -41.5;Design area 46954 um^2 51% utilization.
   Setup on extracted parasitics at SS: worst 25.1 ps
   Schedule ECO: lanes_u_lane_1 from +17.6 to -1.1 ps with BUFx4_ASAP7_75t_L
   Schedule ECO: accumulator from +16.6 to -2.1 ps with BUFx2_ASAP7_75t_SL
   Shift hold at FF before repair: worst -63.1 ps
   Shift ECO at FF: 723 cells added, 1005 nets to route
   Hold on extracted parasitics: worst -53.9 ps
   ECO: 2101 cells new or resized, 3923 nets routed again
   ECO: 1706 nets on lane pins routed again
   Stage 7_2_finish: worst slack max 192.2;worst slack min 17.3;tns max 0.0;Design area 47160 um^2 51% utilization.

The schedule ECO moved the same seven branches as in run T17 to within
2.1 ps of their targets. The ECO checks listed 1 setup endpoint, 6 func-mode
hold endpoints at SS and 16 lane scan inputs in shift mode (run T17: 67
buffers on the scan inputs), and the ECO stage put in 75 hold buffers:

.. code-block:: text

   ECO: 75 hold buffers on 16 endpoints
   ECO: 120 cells new or resized, 190 nets routed again
   ECO: 1687 nets on lane pins routed again
   Detailed route after the ECO: 0 violations
   Stage 7_final: worst slack max 193.9;worst slack min 12.0;tns max 0.0;Design area 47161 um^2 51% utilization.

3. Time of each stage
=====================

The table gives the start of each stage from make's log and, for the lane
and the top's synthesis, from the clean rebuild whose folder this run took
over (same commit for those stages, started 22:33).

.. list-table:: Stage times of run T18
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Minutes
     - Note
   * - lane synthesis to views, top synthesis beside it
     - 26
     - lane route 17 min; top synthesis 21 s
   * - lane views again, lane sign-off and scripts beside them
     - 5
     - views at commit e9692c4
   * - top floorplan, power grid, placement
     - 9
     -
   * - clock tree
     - 6
     -
   * - route and its repair session
     - 48
     - detailed route 36 min
   * - schedule ECO, shift-mode hold at FF and SS
     - 5
     -
   * - finishing stage
     - 40
     - detailed route 37 min, 9 iterations
   * - six ECO checks
     - 3
     - two at a time
   * - ECO stage
     - 35
     - detailed route 26 min, 8 iterations
   * - top sign-off, with the scan, cell use, clock, floorplan and flat
       timing scripts beside it
     - 44
     -

4. The ECO route
================

The ECO stage's detailed route took 26 minutes in 8 iterations, and its
tail was short: 12 violations after the 4th iteration, 1 (an M3 spacing)
after the 5th and 6th, none after the 7th. The first two iterations took
20 of the 26 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5740.
   [INFO DRT-0267] cpu time = 01:20:13, elapsed time = 00:10:47, memory = 19950.23 (MB), peak = 21846.29 (MB)
   [INFO DRT-0199]   Number of violations = 762.
   [INFO DRT-0267] cpu time = 01:11:53, elapsed time = 00:09:41, memory = 19982.45 (MB), peak = 22287.64 (MB)

The finishing stage's route took 37 minutes in 9 iterations. Its 5th
iteration, the first on guide tiles, left 12 violations on M3 and M4 and
ran 6.5 minutes on one thread (CPU time equal to elapsed time), and two
more left 5 each before a stubborn-tile iteration ended clean.

Of the 1,877 nets that the ECO stage routes again, 1,687 are nets on lane
pins that no change touched, routed again to avoid run T9's DRT-1231. A
trial (not part of any run) routed again only the lane pins within 5 um of
a change, 574 nets, from this run's finishing-stage database with the same
ECO checks, beside this run's sign-off. Its first iteration still left
5,358 violations, against 5,740, and took 13.4 minutes under that load;
its route then stopped in the 2nd iteration on a lane pin that no change
had touched:

.. code-block:: text

   ECO: 574 nets on lane pins within 5.0 um of a change routed again
   [ERROR DRT-1231] Pin u_lane_4/win_data[217] does not have access point

The change was therefore taken out again (commit ddfa4c2), and the ECO
stage keeps routing every lane-pin net again. Where the first iteration's
violations come from, with only 190 nets changed, was not traced.

5. Results
==========

Sign-off gave SIGNOFF PASS with 29 groups (lock, frozen, antenna, rebuilt
and faults not applicable):

.. code-block:: text

   SIGNOFF PASS gahnite_rrc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Run T18 against run T17
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T17
     - Run T18
   * - setup, func SS
     - +23.1 ps
     - +22.3 ps
   * - hold, worst of both modes (FF)
     - +17.2 ps
     - +12.0 ps
   * - hold, shift SS
     - +49.1 ps
     - +49.3 ps
   * - port skew of ``clk_core`` at SS
     - 40.2 ps
     - 41.6 ps
   * - clock-pin slew
     - 50.3 ps
     - 50.1 ps
   * - static IR drop
     - 1.90%
     - 1.90%
   * - power
     - 184.6 mW
     - 184.6 mW
   * - hold buffers, SLVT
     - 6.01%, 0.25%
     - 6.02%, 0.25%
   * - insertion delay, ``clk_core`` skew outside the schedule
     - 560.1 ps, 73.0 ps
     - 565.0 ps, 77.6 ps
   * - flat timing hold at SS and FF
     - +35.7 ps, +7.6 ps
     - +35.7 ps, +6.2 ps

The worst hold of sign-off runs from ``smp_data[13]`` to
``lane_phase[55]/SI`` at FF in both modes. Flat timing reads its worst
hold, +6.2 ps at FF, at ``smp_valid``'s output register, which captures
the lanes' ``smp_valid``; the lane views read that pin 16.5 ps higher
(record table ``runs/top_t18_lane_views.txt``).

The project's scripts on the final layout:

- scan: pass, 20 chains, 20,365 flops, 2,178 shift cycles.
- cell use: hold buffers 6.02% of cell area (2,900 cells), SLVT 0.25%.
- clock figures: insertion 565.0 ps, ``clk_core`` skew outside the
  schedule 77.6 ps, ``clk_sym`` 8.1 ps.
- floorplan figures: utilization 51.2%, widest channel 10.824 um.
- flat timing: pass in both modes at SS and FF. Setup +22.3 ps (func,
  SS); hold +35.7 ps at SS and +6.2 ps at FF.
- skew schedule (``runs/top_t18_skew_schedule.txt``, written by the
  script of commit af2c58b from this run's arrivals): every group within
  15 ps at SS; lanes -0.6 to +7.1 ps, accumulator -61.1 to -58.4 ps.
- idle ratio: pass, 6.61% (idle 7.319 mW over 110.688 mW of standard-cell
  power in the workload, flat final netlists). This run's checkout still
  had the old idle-ratio script, whose simulation, started beside the
  top's sign-off at 01:58, took 47 minutes against its 60-minute limit;
  the script of commit 4b31c4b gives the same power reports from a build
  of 6.8 minutes on these netlists.
- lane views against flat timing: ``runs/top_t18_lane_views.txt``.

``make -k -j2 THREADS=8 signoff`` ended with status 0 at 02:52. A second
sign-off of this layout, with the testbench, the fault and the scripts of
commit a62ec4e and ``--record``, gave SIGNOFF PASS with 29 groups (the
fault ``root_gate_test_enable`` caught, mutants 29 of 30 and 20 of 20,
the survivor mutant 14) and wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 50 s
   SIGNOFF PASS gahnite_rrc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The release bars (``signoff run --release``) and ``make handoff`` were not
run on this layout.
