=====================
Release 1.0: the run
=====================

Release 1.0 was built from a clean checkout with an empty build folder
(``build/`` a link to an empty cache folder), on this machine, with
``make -j2 THREADS=8 signoff``, then ``make handoff``, then ``signoff run
signoff/NAME.toml --release`` at each level. Threads are pinned in the
scripts (4 for the lane, 8 for the top), so a rerun at the same commit
gives the same layouts. The run took two sessions: the first built both
levels from nothing (run T14, record "Run T14") and ended on the top's
ECO; the second ran the top's ECO stage again on the same finished route
(run T14b, record "Run T14b"), in a second checkout whose build folder is
a copy of the first's, and the sign-off, hand-off and release runs there.

Release 1.0 is commit e202342. Its design and flow files are those with
which run T14b's ECO, sign-off and views were made; the commits after it
change only records and documents.

1. Commits and time
===================

.. list-table:: Release run
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Commit
     - Outcome
   * - ``make -j2 THREADS=8 signoff``, started 16:08
     - c407f91
     - lane rebuilt (byte-identical to run L5) and signed off; top through
       the finishing stage; the ECO stage stopped at about 19:00 with
       DRT-1231
   * - ``make -j2 THREADS=8 signoff``, 19:03
     - 17537f8
     - the ECO stage again, with a retry in its session: 4,709 violations
       left, stopped at 19:39
   * - ``make top-eco-run``, 19:40
     - 0e263bd
     - the ECO stage with the pin of the failed routes listed (the second
       run that make's rule makes)
   * - ``make -j2 THREADS=8 signoff``, second session, 23:07
     - 8f29f7b
     - a checkout of this commit over a copy of the first checkout's build
       folder: no stage before the ECO checks had inputs of new content;
       the lane's sign-off passed again, and the six ECO checks and the ECO
       stage ran (first run stopped on DRT-1231 at 23:23, second run clean
       at 00:07); the top's sign-off failed on clocks and record at 00:38
   * - ``signoff run signoff/gahnite_rrc.toml --record --only slack``,
       00:38
     - 8f29f7b
     - setup, hold and period written to ``runs/signoff.csv``, committed
       with the port skew's pending row as e202342
   * - ``make -k -j2 THREADS=8 top-checks top-skew-schedule flat-checks
       handoff``, 00:53
     - e202342
     - every project script passes on the final layouts; every view of
       both levels written (01:12)
   * - ``signoff run`` of the top, plain and ``--release``, and of the
       lane, ``--release``, 00:46 to 01:30
     - e202342
     - top SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, on the
       port skew alone; lane SIGNOFF PASS with the release bars

The lane's release run, ``signoff run signoff/rrc_lane.toml --release``
on the clean checkout's lane at commit 0e263bd (the lane's files are the
same at every commit of the run):

.. code-block:: text

   SIGNOFF PASS rrc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock group is not applicable in the release checkout, since the
sign-off installation finds no locked copy beside it to compare; the
project's limits files are those of the repository.

2. The first session's top sign-off
===================================

``make -j2 THREADS=8 top-signoff top-checks top-skew-schedule
flat-checks``, the top's part of ``make signoff``, ran at 20:34 on the
final layout of run T14, at commit 0e263bd:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 23 passed; failed: equiv, rtl, structure, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The causes are in record "Run T14", section 4. ``make handoff`` on that
layout stopped at the top's written SDC, whose audit found the ECO's port
loop.

3. Verdicts of release 1.0
==========================

On run T14b's final layout, at commit e202342:

.. code-block:: text

   SIGNOFF OPEN gahnite_rrc (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL gahnite_rrc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rrc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The first line is the plain run, the second the top's run with the release
bars (``--release``), under which an open item fails; the third is the
lane's run with the release bars. The one failing item at the top is the
port skew of ``clk_core`` at ``u_phase_acc.frac_q[10]``, 63.1 ps at SS
and 51.6 ps at TT against 50 ps, listed in ``signoff/pending`` (record
"Run T14b", section 3). The lock group is not applicable in either
checkout, since the sign-off installation finds no locked copy beside it
to compare; the project's limits files are those of the repository.

The project's scripts on the final layouts:

.. list-table:: Project scripts, release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - scan shift simulation
     - pass: top 20 chains, 20,365 flops; lane 2 chains, 2,146 flops
   * - four-state simulation
     - pass at both levels
   * - cell use
     - pass: hold buffers 5.78% of the top's cell area, SLVT 0.21%
   * - clock report
     - pass: insertion 554.4 ps, clk_core skew outside the schedule 74.4 ps
   * - floorplan figures
     - pass: utilization 51.2%, widest channel 10.824 um
   * - flat timing
     - pass in all four sessions: func setup +23.1 ps at SS, func hold
       +2.2 ps at FF, shift hold +3.5 ps at SS and +0.3 ps at FF
   * - idle ratio
     - pass: 6.63% (7.34 over 110.70 mW)
   * - skew schedule table
     - pass: every group within 15 ps of its offset at SS
       (``runs/top_t14b_skew_schedule.txt``)

Each script's bad case failed as it should in the same make runs.

4. What is open in release 1.0
==============================

- The top is not signed off: the port skew item above.
- The hand-off views are those of run T14b and run L5, built by ``make
  handoff`` into ``build/handoff/``; none is committed, since no
  ``[[rebuilt]]`` entry holds a committed copy to the built one.
- The run is not one unbroken ``make`` from an empty folder: the top's ECO
  stage ran in the second session at a later commit, whose changes touch
  only that stage's scripts, over the first session's build. make reran
  no earlier stage, because their inputs' content had not changed.
