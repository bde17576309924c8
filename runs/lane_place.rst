==============================
Run L1: lane placement
==============================

The first synthesis and placement of ``rrc_lane`` at ``TAPS`` = 12 with scan
flops swapped in and stitched into two chains. Stages: ``make lane-place``
(synthesis, floorplan, power grid, placement), 4 threads.

1. Size and ``TAPS``
====================

Synthesis gave 12,087 cells (1,732.9 um2, 2,146 flops) at ``TAPS`` = 12,
against the plan's estimate of 24,000 cells. The lane's own synthesis
comparison at 12, 11 and 10 taps gave 11,479, 10,617 and 9,743 cells with the
area-oriented mapping, so 12 is the value nearest the estimate and was kept.
The products are radix-4 Booth arrays, and product stage 2 merges three
products per group in carry-save form ahead of one adder, which keeps the
lane small. No logic was added to reach the estimate.

.. table:: Lane size

   ================================ ================= =================
   Figure                           Plan              Run L1
   ================================ ================= =================
   synthesized cells                24,000            12,087
   cell area (um2)                  2,728             1,732.9
   flops                            .                 2,146
   outline (um)                     65 x 84           49.68 x 84
   placed instances (with taps)     .                 12,430
   utilization at placement         58% (final)       47.8%
   ================================ ================= =================

The outline follows the flow's rule: (synthesized area + scan) x 1.20 growth
/ 0.58, that is (1,732.9 + 156.4) x 1.20 / 0.58 = 3,909 um2 at the bank's
84 um height. The 20% growth is for the clock tree, hold buffers and repair,
so utilization at placement is below the final target.

2. Timing
=========

Placed setup slack at SS is +177.0 ps with TNS 0, so no repair was needed.
The worst paths are in adder stages 1 and 2. ABC maps the hand-written
prefix adders at the 1,000 ps target into ripple chains of MAJx2 cells
(about 38 ps each):

.. code-block:: text

   g_add1[1].g_channel[1].u_adder.b[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   95.3
   _19479_/Y (OR2x2_ASAP7_75t_L)                                          136.8
   _19480_/Y (MAJx2_ASAP7_75t_L)                                          174.8
   ...
   _19766_/Y (XNOR2x2_ASAP7_75t_L)                                        753.1
   add1_r[75]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   required 930.1   slack 177.0

Port paths keep large margins against the lane's budgets: ``coef_data``
+597 ps, ``win_data`` +524 ps, ``smp_data`` +219 ps. Hold before the tree
was -6.8 ps on input ports with a 0 ps minimum budget, which the clock tree
stage repairs.

3. Other figures
================

The Vt mix was 18.4% RVT (every flop) and 81.6% LVT, with no SLVT. The
static IR-drop estimate, at default activity and without a clock tree, was
0.46% on VDD and 0.41% on VSS against the lane's 1.0% share. The early
sign-off on the placed database gave SIGNOFF PARTIAL with no failed item,
and the floorplan check passed and failed on each of its three bad cases.

4. Not checked in this run
==========================

Clock tree, hold, routing and every sign-off check after placement.
