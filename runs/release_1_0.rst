=====================
Release 1.0: the run
=====================

Release 1.0 was built in a clean checkout with an empty build folder
(``build/`` a link to an empty cache folder), on this machine, with
``make -j2 THREADS=8 signoff``, then ``make handoff``, then ``signoff run
signoff/NAME.toml --release`` at each level. Threads are pinned in the
scripts (4 for the lane, 8 for the top), so a rerun at the same commit
gives the same layouts. The flow run of the top is run T14 (record "Run
T14").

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

The lane's release run, ``signoff run signoff/rrc_lane.toml --release``
on the clean checkout's lane at commit 0e263bd (the lane's files are the
same at every commit of the run):

.. code-block:: text

   SIGNOFF PASS rrc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock group is not applicable in the release checkout, since the
sign-off installation finds no locked copy beside it to compare; the
project's limits files are those of the repository.

2. The top's sign-off
=====================

``make -j2 THREADS=8 top-signoff top-checks top-skew-schedule
flat-checks``, the top's part of ``make signoff``, ran at 20:34 on the
final layout of the third ECO run, at commit 0e263bd:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 23 passed; failed: equiv, rtl, structure, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Slack passes in both modes at every corner (setup +23.1 ps, hold
+10.1 ps). The causes of the failed groups are in record "Run T14",
section 4. Of the project's scripts, four-state passed and the scan shift
simulation failed on the port loop; make then stopped, so the skew
schedule table and flat timing did not run.

3. What did not run
===================

``make handoff`` was run at 20:59 on these final layouts. It wrote the
lane's views and the top's GDS, LEF, netlist, SPEF and Liberty views and
the schedule table, and then failed at the top's written SDC: its own
audit found that the written func-mode SDC leaves other endpoints
unchecked than the source SDC on this layout, with OpenSTA reporting the
two combinational loops of the ECO's port buffers (record "Run T14",
section 4). It stops there by design.
The top's release run (``signoff run signoff/gahnite_rrc.toml --release``) did not
run, since the top fails sign-off and the session's time was up. Release
1.0 is therefore not cut, and no commit is release 1.0. The checkout's
build folder keeps every stage, and a stage reruns only when its inputs'
content changes, so the next run at a later commit starts from the ECO
stage (commit 94c22d2 changes only that stage's script).
