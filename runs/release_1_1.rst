=====================
Release 1.1: the run
=====================

Release 1.1 was built from a clean checkout of commit 0a6e1cb with an
empty build folder (``build/`` a link to an empty cache folder), on this
machine, in one session: ``make -k -j1 THREADS=8 signoff``, stopped once
at the top's first ECO check and started again as ``make -k -j2 THREADS=8
signoff`` so that the top's sign-off and the project's scripts ran side by
side, then ``signoff run signoff/NAME.toml --release`` at each level and
``make handoff``. Threads are pinned in the scripts (4 for the lane, 8 for
the top). The commits after 0a6e1cb up to the release change only records
and the README.

The run reproduces run T17 (record "Run T17"), which was built over kept
stages in another build folder at the same stage scripts:

.. list-table:: Clean run against run T17
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Comparison
   * - lane netlist, GDS and parasitics
     - netlist byte-identical to run L5's; SPEF the same apart from its
       date line, GDS the same apart from its library and structure dates
   * - top synthesis, placement, clock tree (``1_synth.v``,
       ``4_place.odb``, ``5_cts.odb``)
     - byte-identical to the stages under runs T15 to T17
   * - top route (``6_route.odb``)
     - byte-identical to run T16's; SPEF the same apart from its date
   * - finishing stage (``7_2_finish.odb``) and the six ECO checks
     - byte-identical to run T17's
   * - final layout (``7_final.odb``, ``7_final.v``)
     - byte-identical to run T17's; SPEF the same apart from its date
       line, GDS the same apart from its library and structure dates

The SPEF files were compared with their ``*DATE`` line left out, and the
GDS files record by record with the dates of their library and structure
headers left out (a one-off comparison, not part of the repository).

1. Commits and time
===================

.. list-table:: Release run
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Commit
     - Outcome
   * - ``make -k -j1 THREADS=8 signoff``, started 09:45
     - 0a6e1cb
     - lane rebuilt and signed off, lane scripts passed; top through
       synthesis (10:10), placement (10:19), clock tree (10:26), routing
       (about 11:20), schedule ECO, shift-mode hold and finishing stage
       (about 12:10); stopped at 12:13 during its first ECO check
   * - ``make -k -j2 THREADS=8 signoff``, 12:13
     - 0a6e1cb
     - no stage before the ECO checks had inputs of new content; the lane's
       sign-off and scripts ran again and passed; the six ECO checks and the
       ECO stage ran (12:27 to 13:40, one run, detailed route clean);
       the top's sign-off passed at 14:24 and every project script passed
       (idle ratio last, 14:49)
   * - ``signoff run signoff/rrc_lane.toml --release``, 13:32
     - 0a6e1cb
     - SIGNOFF PASS
   * - ``signoff run signoff/gahnite_rrc.toml --release``, 13:48
     - 0a6e1cb
     - SIGNOFF PASS
   * - ``make -j2 THREADS=8 handoff``, 14:49
     - 0a6e1cb
     - every view of both levels written into ``build/handoff/`` (14:53)

Each sign-off run had a folder of its own (``build/signoff_top_full``,
``build/signoff_release_lane``, ``build/signoff_release_top``, and the
lane's in ``build/signoff``). The lock group is not applicable in the
release checkout, since the sign-off installation finds no locked copy
beside it to compare; the project's limits files are those of the
repository.

2. Verdicts of release 1.1
==========================

.. code-block:: text

   SIGNOFF PASS rrc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gahnite_rrc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both lines are the same for the plain run and the run with the release
bars. There is no pending row. The top's figures are run T17's (record
"Run T17", section 4): setup +23.1 ps at SS, hold +17.2 ps (worst of both
modes, FF), port skew of ``clk_core`` 40.2 ps at SS against 50 ps,
clock-pin slew 50.3 ps at TT, static IR drop 1.90% on VSS.

The project's scripts on the final layouts:

.. list-table:: Project scripts, release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - scan shift simulation
     - pass: top 20 chains, 20,365 flops; lane 2 chains, 2,146 flops
   * - four-state simulation
     - pass at both levels
   * - cell use
     - pass: hold buffers 6.01% of the top's cell area and 3.96% of the
       lane's, SLVT 0.25% and 0%
   * - clock report
     - pass: insertion 560.1 ps, clk_core skew outside the schedule 73.0 ps
   * - floorplan figures
     - pass: utilization 51.2% (lane 57.7%), widest channel 10.824 um
   * - flat timing
     - pass in all four sessions: func setup +23.1 ps at SS, hold +35.7 ps
       at SS and +7.6 ps at FF in both modes
   * - idle ratio
     - pass: 6.61% (7.319 over 110.690 mW)
   * - skew schedule table
     - pass: every group within 15 ps of its offset at SS
       (``runs/top_t17_skew_schedule.txt``, the same table)

Each script's bad case failed as it should in the same make runs.
