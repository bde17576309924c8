======================================================
Run T12: the schedule on routed wires and an ECO stage
======================================================

Run T12 rebuilds the top from its clock stage on the placement of runs T10
and T11, with the RTL frozen and the lane of run L5. It takes up the misses
of run T11 by class: the clock stage tunes its branches on estimates that
match the routed clock nets, the route stage sizes the drivers of the
window and coefficient buses and blocks the lane-edge track before pin
access, shift-mode hold is repaired at SS as well as FF, and a new ECO
stage fixes what the finished route leaves. Stages: ``make top-cts``,
``make top-route``, ``make top-eco`` and ``make top-views``, on 8 threads.

1. Clock stage
==============

The branches of run T11 were tuned with the clock wires estimated on M5,
and every clk_core branch came out 10 to 29 ps late after routing. A
probe of run T11's clock-stage database under three estimates against its
routed extraction gave the cause. The tree routes on M4 to M7, and its mean
read too late on M5:

.. code-block:: text

   estimate          mean of the ordinary registers at SS
   clock wires M5    529.6 ps
   clock wires M6    495.5 ps
   clock wires M7    479.5 ps
   routed (T11)      498.0 ps

The tree is still built with the M5 estimate, and the branches are tuned
with M6. Leaf clusters are also split while wider than 30 um, since the
one clock pin over the slew limit in run T11 (``smp_data[20]``, 95.9 ps
at TT) hung 88 um away from the rest of its leaf. After tuning, every
branch was within 9.3 ps of its target on the estimate, and setup was
+18.6 ps (run T10: +17.4 ps).

2. Global and detailed route
============================

Two rules were added after the repair at global route. Every buffer that
drives pins of two lanes or more is at least a BUFx6f, since run T11's 31
slew misses were BUFx2 drivers of window nets with up to 47.7 fF of
extracted wire over the lanes. Every buffer between the coefficient banks'
input pins and the first other cell is at least a BUFx6f, since the one
setup miss of run T11 ran through four BUFx2 on that bus.

.. code-block:: text

   Lane bus drivers: 242 buffers sized to BUFx6f, 241 nets driven by other cells left as they are
   Coefficient bus: 788 repeaters sized to BUFx6f
   Stage 6_1_global_route: worst slack max 4.6;tns max 0.0;Design area 46943 um^2 51% utilization.

Global routing ended with no overflow (run T10: -0.2 ps of setup). The
lane-edge M2 blockages now go in before ``pin_access``, and the first
detailed route honoured them. It reached no violation in its ninth pass
after 34 minutes (run T10: one violation kept from the eighth pass to the
sixteenth, in 69 minutes, and a repair session of 39 minutes). The repair
session found nothing to do:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12744.
   [INFO DRT-0199]   Number of violations = 2563.
   [INFO DRT-0199]   Number of violations = 1991.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations

3. Schedule on the routed wires
===============================

The schedule ECO now judges each change as the routed figure plus the
change that the change makes in a placement estimate, since OpenSTA drops
the extracted parasitics of every net whose pins change. Routed, the
banks near the middle were within 2.3 ps of their targets, but every
branch to the far ends of the spine came out late (figures are target
minus arrival, so negative is late):

.. code-block:: text

   Schedule, routed: clk_core mean 502.5 ps
     coef_banks_u_coef_bank_3_u_ram             -30.4 ps to its target
     coef_banks_u_coef_bank_7_u_ram             -40.7 ps to its target
     beam_table_u_beam_table_u_ram              -22.1 ps to its target
     accumulator                                +19.4 ps to its target
     sample_out                                 -34.2 ps to its target
     lanes_u_lane_0                             -40.2 ps to its target
     lanes_u_lane_7                             -44.8 ps to its target
   Schedule ECO: 9 delay buffers out, 1 in, 1 cells new or resized, 11 nets to route

A probe of the routed clock paths shows why. The branch to bank 7 ends in
an 86 um net from its BUFx24 stage to the BUFx4 leaf, whose stage took
128 ps routed against 90 ps on the estimate. The lane trunk is one BUFx24 on
each side driving four root gates along 200 um of the spine. On such long
nets the routed resistance is well above the M6 estimate, while the short
nets of the middle branches match it.

4. Shift-mode hold and the finishing run
========================================

Shift-mode hold is repaired at FF and then at SS, one corner a session:

.. code-block:: text

   Shift hold at FF before repair: worst -55.9 ps
   Shift ECO at FF: 617 cells added, 870 nets to route
   Shift hold at SS before repair: worst 3.9 ps
   Shift ECO at SS: 1 cells added, 872 nets to route
   Shift hold at SS after repair, estimated on the new nets: worst 21.8 ps

The finishing run repaired func-mode hold at FF from -54.7 ps to +20.0 ps
with 2,191 buffers and routed 3,966 nets again with the 1,702 nets on lane
pins, to no violation in nine passes (28 minutes).

5. ECO checks and the ECO run
=============================

Six check sessions read the finished route, func and shift mode at SS, TT
and FF, one corner a session as in sign-off. They list hold below 8 ps,
setup within 3 ps with the cells of each path, the setup room of every
endpoint within 100 ps at SS, electrical misses and clock pins over 55 ps
at TT, and at SS the size of each off-schedule branch's last driver that
brings it nearest its target, tried on the extracted wires. The ECO run
applies them on the finished route and routes the changes:

.. code-block:: text

   ECO check func SS: 0 hold, 11 setup, 27 electrical, 0 clock pins, 8 branch drivers; hold buffer 19.2 ps
   ECO: 50 cells on missing setup paths swapped to SLVT
   ECO: 14 drivers sized
   ECO: 1 hold buffers on 1 endpoints
   ECO: 63 cells new or resized, 174 nets routed again
   ECO: 1701 nets on lane pins routed again
   Detailed route after the ECO: 0 violations
   Cell area 3501.1 um2, macros and lanes 43451.7 um2, core 92033.3 um2, utilization 51.0%
   Hold buffers 2810, 204.8 um2, 5.85% of cell area
   SLVT cells 76 of 25272, 0.3%

The 11 setup endpoints were window registers at the end of the
accumulator's select tree, up to 18.2 ps short at SS. The 27 electrical
pins were the loads of one net of that tree (``net5990``, one BUFx6f
driving 58 OA211 inputs at 359 ps), which the ECO sized up to a BUFx12f.

6. Sign-off and the project's scripts
=====================================

The full sign-off run (``signoff run -j 10 signoff/gahnite_rrc.toml
--record``, both modes, every corner) on the final layout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
           fail hold/shift/SS: -0.004277 ns (at least 0), scan_in[0] to u_lane_0/scan_in[0]; 2 of 10771 endpoints miss
   FAIL  clocks       12 of 13 items passed
           fail port_skew/func/SS/clk_core: 0.056716 ns (at most 0.05), smp_data[7]$_SDFFCE_PN0P_/CLK at 0.5293, mean 0.4726; 34 of 260 port registers over
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL gahnite_rrc (not signed off): 27 passed; failed: slack, clocks

Setup at SS is +0.8 ps and func-mode hold passes at every corner. The
skew schedule table of the final layout passes every group for the first
time:

.. code-block:: text

   Group       Pins Intended (ps) SS mean (ps) SS range (ps)    FF mean (ps) Verdict
   coef_banks  8    -100          -100.7       -104.3 to -92.0  -81.6        pass
   beam_table  1    -100          -105.9       -105.9 to -105.9 -71.8        pass
   accumulator 44   -60           -51.1        -52.4 to -49.2   -41.4        pass
   window      256  +0            -5.2         -24.4 to +16.7   -4.5         pass
   sample_out  193  +0            +8.9         -10.8 to +54.5   -1.3         pass
   fifo_read   2    +0            +3.6         +3.6 to +3.6     -8.9         pass
   lanes       8    +0            +5.5         -10.0 to +14.3   -14.2        pass
   ordinary    2651 +0            +0.5         -31.6 to +53.8   +0.4         pass
   PASS: every group within 15 ps of its offset at SS

The project's scripts on the final layout all pass: scan shift (20 chains,
20,365 flops), four-state, hold buffers 5.85%, SLVT 0.30%, insertion
529.3 ps, clk_core skew outside the schedule 85.3 ps, clk_sym 6.7 ps,
utilization 51.2%, channels 10.824 um, the idle ratio (6.49%, 7.184 mW
idle over 110.615 mW under the workload), and flat timing of the routed top
with the routed lanes (setup +0.8 ps at SS; hold +6.9 ps at FF in func
mode, +2.1 ps at SS and +1.3 ps at FF in shift mode).

Two misses are left, and both lie where the flow did not look:

- The lanes' scan inputs in shift mode. The shift SDC holds ``scan_en`` at
  1, and with the kit's Liberty OpenSTA then disables the clock arc of
  each lane's root gate, whose arc carries a condition on the gate's
  enables, so the flow's shift-mode sessions saw the lanes' ``scan_in``
  pins as unclocked. Sign-off times them, and two missed by up to 4.3 ps.
- The output registers' port skew. The leaves of the ``sample_out``
  branch were split by span (section 1), and the leaves far from the
  branch's last stage came out late: the group's mean passes the
  schedule, but 34 of the registers on ``smp_data`` paths stand more than
  50 ps after the mean of the port registers.
