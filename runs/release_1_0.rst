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

2. What did not run
===================

The top's sign-off (``make signoff``'s ``top-signoff``), the project's
scripts on the top's final layout (``top-checks``, ``top-skew-schedule``,
``flat-checks``), ``make handoff`` and the top's release run did not run
in this session, because the ECO stage's two failures and its third run
took the time. Release 1.0 is therefore not cut, and no commit is release
1.0. The checkout's build folder keeps every stage up to the ECO, and a
stage reruns only when its inputs' content changes, so the run can go on
from there at the same commit.
