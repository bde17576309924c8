=====================================================================
Run T20: the ECO stage's new rules on run T19's finishing database
=====================================================================

Run T20 ran the top's ECO checks at SS in func mode and the ECO stage of
commit 89cad29 (``flow/top/eco_check.tcl`` and ``flow/top/eco.tcl``) on a
copy of run T19's build folder, starting from its finishing database and
the other five check reports of run T19, whose rules did not change. It is
a trial of the three rules that answer the causes in record "Run T19",
section 3, not a release run: the top's sign-off was not run on it, and
the figures below are this project's own measurement (SS, final
extraction, derates off), except the ECO stage's own report.

1. What the ECO did
===================

.. code-block:: text

   ECO: net6289 gets repeater split_eco_1 at (234.9 128.8), 3 of 3 loads on it
   ECO: net2044 gets repeater split_eco_2 at (391.8 67.7), 1 of 1 loads on it
   ECO: net7506 split, 32 of 64 loads on split_eco_3
   ECO: net7198 gets repeater split_eco_4 at (349.4 130.5), 1 of 1 loads on it
   ECO: clock net clknet_leaf_60_core_tree_hub_net gets a second driver clock_eco_0 for 20 of 40 sinks
   ECO: delay buffer sample_out_pad101 taken out (28.0 ps)
   ECO: 13 drivers sized
   ECO: 81 hold buffers on 19 endpoints
   ECO: 99 cells new or resized, 129 nets routed again
   Stage 7_final: worst slack max 193.3;worst slack min 0.5;tns max 0.0;Design area 47175 um^2 51% utilization.

The SS check listed ``sample_out_pad101`` (28.0 ps) for a leaf 58.6 ps
after the mean of the port registers. The detailed route ended clean
after 8 passes (5,681, 856, 523, 95, 4, 1, 1, 0 violations) in 56.1
minutes, peak 23.3 GB. The stage's own worst hold read 0.5 ps (run T19:
8.4 ps).

2. The three misses of run T19
==============================

``place6288/A``
   145.6 ps at SS (run T19: 430.4 ps), behind the repeater.

Port skew of ``clk_core``
   The latest output register, ``smp_data[118]``, arrives at 550.0 ps,
   against 574.7 ps in run T19 on the same measurement, and the mean of
   the 193 output registers at 515.5 ps (523.1 ps). Sign-off read run
   T19's skew as 70.7 ps against its limit of 50 ps; whether this layout
   passes was not judged.

Clock-pin slew
   Worse. The second driver ``clock_eco_0`` took the 20 sinks farthest from
   the leaf's driver, which lie apart from each other (``lane_offset``,
   ``lane_phase`` and window delay registers), so its own net is as long
   as before: 86.0 ps at SS at ``lane_offset[7]``, 69.3 ps at
   ``u_window.window_delay_q[54]`` (run T19: 75.7 ps). This rule does not
   serve; the leaf's sinks need clusters of their own, or a tree built
   with a smaller cluster diameter in the clock stage.

3. Not done
===========

Sign-off, the project's scripts and flat timing were not run on this
layout, and its hold margin (0.5 ps in the stage's report) was not traced.
