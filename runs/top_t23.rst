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
same folder from commit 52bfe4c, whose lane inputs are those of 5fab6da,
and its sign-off was run on that layout.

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
