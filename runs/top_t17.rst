==========================================================
Run T17: the top from its schedule ECO, lanes on schedule
==========================================================

Run T17 rebuilds the top from its schedule ECO after routing, in a
checkout of its own at commit 47346b8 over a copy of the release build
folder, which held runs T16 and T16b. Synthesis to routing are run T16's
(make found their inputs unchanged in content). The ECO checks and the
ECO stage ran at commit 39a5e2d, and sign-off and the project's scripts
at commit 9b32273, which removes the pending row and adds records only.
The ECO checks' first run used the checks of commit 47346b8; the ECO
stage that followed them was stopped after 3 minutes, and make ran the
checks again with commit 39a5e2d's. Threads are pinned at 8 for the top,
and make ran as ``make -k -j2 THREADS=8``.

1. The changes
==============

Schedule ECO after routing (commit 47346b8)
   In run T16 this ECO read lanes 1, 2, 5 and 6 12.9 to 20.0 ps early on
   the routed wires and could not slow them: it put delay buffers only
   behind a branch's head buffer, and a lane has its root gate there. An
   early lane now gets one delay buffer in front of its root gate's clock
   pin, on the lane's own delay-buffer net. Each delay buffer that this
   ECO puts in is tried at BUFx2 and BUFx4 at each threshold voltage, and
   the one that brings its branch nearest its target stays; in run T16 a
   BUFx2 at RVT took the accumulator from 16.7 ps early to 15.0 ps late.

ECO check on the lanes' scan inputs (commit 39a5e2d)
   Run T16b missed shift-mode hold by 0.3 ps at ``u_lane_7/scan_in[0]``
   (record "Run T16b"). The lanes' scan inputs are now timed on their own
   in shift mode, their slack is read without the wire into the lane's pin
   (which a hold buffer at the pin takes off), and they are held to 40 ps
   (8 ps elsewhere), to cover the 17.4 ps by which flat timing read that
   pin's path below the lane's timing view in run T16b.

2. Schedule ECO, shift hold and finishing stage
===============================================

.. code-block:: text

   Setup on extracted parasitics at SS: worst 21.0 ps
   Schedule ECO: coef_banks_u_coef_bank_2_u_ram from +13.4 to -0.8 ps with BUFx2_ASAP7_75t_SL
   Schedule ECO: coef_banks_u_coef_bank_6_u_ram from +13.0 to -1.2 ps with BUFx2_ASAP7_75t_SL
   Schedule ECO: accumulator from +16.7 to -1.9 ps with BUFx2_ASAP7_75t_SL
   Schedule ECO: lanes_u_lane_1 from +17.7 to -1.0 ps with BUFx4_ASAP7_75t_L
   Schedule ECO: lanes_u_lane_2 from +12.9 to -1.5 ps with BUFx4_ASAP7_75t_SL
   Schedule ECO: lanes_u_lane_5 from +20.0 to +1.2 ps with BUFx4_ASAP7_75t_L
   Schedule ECO: lanes_u_lane_6 from +14.5 to +0.0 ps with BUFx4_ASAP7_75t_SL
   Setup after the schedule ECO on placement estimates (not the routed figure): worst 6.6 ps

(Errors are target less arrival, positive when early; routed figure plus
the change in the placement estimate.) Shift-mode hold at FF was repaired
from -63.0 ps with 727 buffers; at SS it read +11.7 ps after its own
repair. The finishing stage read func-mode hold at -53.9 ps at FF, put in
2,103 hold buffers, and its detailed route ended clean in 35 minutes:

.. code-block:: text

   Stage 7_2_finish: worst slack max 192.6;worst slack min 18.4;tns max 0.0;Design area 47160 um^2 51% utilization.

3. ECO checks and ECO stage
===========================

.. code-block:: text

   ECO check func FF: 0 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check func SS: 2 hold, 2 setup, 1 electrical, 0 clock pins, 24 branch drivers; hold buffer 19.7 ps
   ECO check func TT: 0 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps
   ECO check shift FF: 16 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check shift SS: 16 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 19.7 ps
   ECO check shift TT: 16 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps
   ECO: 2 setup endpoints, 16 hold endpoints, 8 electrical pins, 0 clock pins
   ECO: 21 cells on missing setup paths swapped to SLVT
   ECO: 26 drivers sized
   ECO: 67 hold buffers on 16 endpoints
   ECO: 114 cells new or resized, 190 nets routed again
   ECO: 1688 nets on lane pins routed again
   Detailed route after the ECO: 0 violations
   Stage 7_final: worst slack max 194.2;worst slack min 17.2;tns max 0.0;Design area 47160 um^2 51% utilization.

With the lanes and the accumulator on the schedule, the check found setup
at SS within 10 ps at two endpoints only (worst +3.4 ps, at
``u_window.window_q[104]`` from ``u_phase_acc.frac_q[9]``; run T16: 19,
worst -10.3 ps). The sixteen lane scan inputs took 3 to 5 buffers each
(67 in all); before them the check read them from -44.2 ps
(``u_lane_7/scan_in[0]``) to -10.5 ps at SS without the wire into the
pin. The two func-mode hold endpoints at SS are ``u_lane_2/scan_in[0]``
and ``u_lane_6/scan_in[0]`` (+2.6 and +5.8 ps, timed by the flow's SDC,
which leaves ``scan_en`` free); lanes 2 and 6 are among those that the
schedule ECO made later. The leaves ``sample_out_leaf0`` to
``sample_out_leaf3`` went to LVT as in run T16b. The detailed route took
61 minutes and ended clean.

4. Sign-off
===========

``signoff run`` on the final layout (``build/signoff_top_full``):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gahnite_rrc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures from its report:

- setup +23.1 ps at SS (``u_phase_acc.step_q[3]`` to
  ``u_window.window_q[172]``), +168.1 ps at TT, +194.2 ps at FF;
- hold, worst of both modes: +46.2 ps at SS, +29.5 ps at TT, +17.2 ps at
  FF (``smp_data[147]`` to ``smp_data[125]/SI``); shift mode at SS
  +49.1 ps (run T16b: -0.3 ps at ``u_lane_7/scan_in[0]``);
- port skew of ``clk_core`` 40.2 ps at SS at ``smp_data[11]`` (limit
  50 ps), 27.9 ps at TT, 27.4 ps at FF; ``clk_sym`` 4.7 ps;
- clock-pin slew 50.3 ps at TT (limit 60 ps);
- static IR drop 1.90% on VSS and 1.77% on VDD (limit 2%);
- no routing opens or shorts, DRC clean on the windows the deck ran.

``signoff run --release`` on the same layout, in a folder of its own
(``build/signoff_release_top``), also gives SIGNOFF PASS with 29 groups.

The worst path of each mode and corner is in ``runs/top_t17_paths.txt``
(written by ``scripts/path_excerpts.py``).

5. Project checks on the final layout
=====================================

- scan: pass, 20 chains, 2,178 shift cycles.
- cell use: hold buffers 6.01% of cell area (2,898 cells; limit 10%),
  SLVT 0.25% of cells (limit 35%).
- clock figures: insertion 560.1 ps (limit 600 ps), ``clk_core`` skew
  outside the schedule 73.0 ps (limit 100 ps), ``clk_sym`` 8.1 ps.
- floorplan figures: utilization 51.2%, widest channel 10.824 um.
- flat timing: pass in both modes at SS and FF. Setup +23.1 ps (func,
  SS); hold +35.7 ps at SS and +7.6 ps at FF in both modes (run T16b:
  -17.7 ps in shift mode at SS).
- skew schedule (``runs/top_t17_skew_schedule.txt``): every group within
  15 ps of its offset at SS. The lanes come -0.5 to +7.4 ps off (run
  T16b: -19.8 to +7.5 ps), the accumulator -59.8 ps against -60 ps
  (latest pin 1.9 ps off; run T16b 15.1 ps).
- idle ratio: 6.61% (idle 7.319 mW over 110.690 mW of standard-cell power
  in the workload, flat final netlists; limit 15%).

6. Outcome
==========

Run T17 gives SIGNOFF PASS at the top, with every project script passing
on its final layout and no pending row. Its layout picture is
``runs/top_t17_layout.png``. It was built incrementally over runs T15 and
T16's stages, so it is not the clean-checkout run that a release needs.
