==================================================
Run T13: the ECO stage again, with two more fixes
==================================================

Run T13 reruns the ECO checks and the ECO run of the top on run T12's
finished route (``7_2_finish``), after two changes to the checks that
run T12's sign-off called for. Everything before the ECO is run T12's.
Stages: ``make top-eco`` and ``make top-views``, on 8 threads.

1. The changes
==============

Run T12's sign-off missed hold in shift mode by 4.3 ps at SS at two lane
scan inputs, and the port skew of ``clk_core`` by 6.7 ps at the output
registers (record "Run T12", section 6).

- Shift-mode checks release ``scan_en`` from its case analysis, so that
  the kit's Liberty no longer disables the clock arc of the lanes' root
  gates and the lanes' scan inputs are timed as sign-off times them. The
  paths from ``scan_en`` to the scan enables, which the release brings in
  and which shift mode holds constant, are left out of the hold list.
- At SS, each leaf of a clustered branch (the output registers and the
  accumulator) is tuned by itself to the group's target, where run T12
  tuned all leaves of a branch to one size.

The checks found:

.. code-block:: text

   ECO check func SS: 0 hold, 11 setup, 27 electrical, 0 clock pins, 21 branch drivers; hold buffer 19.2 ps
   ECO check shift SS: 6 hold, 0 setup, 27 electrical, 0 clock pins, 0 branch drivers; hold buffer 19.2 ps
   resize  sample_out_leaf0  BUFx16f_ASAP7_75t_R  -52.54  -42.06
   resize  sample_out_leaf1  BUFx16f_ASAP7_75t_R  -51.24  -40.93
   resize  sample_out_leaf2  BUFx16f_ASAP7_75t_R  -47.26  -37.01

The six shift-mode hold endpoints at SS were the lane scan inputs
(``u_lane_0``, ``u_lane_3`` and ``u_lane_4`` ``scan_in[0]`` among them, at -1.8
to +6.3 ps, about 4 ps less pessimistic than sign-off) and the gearbox read
pointer's SI.

2. ECO run
==========

.. code-block:: text

   ECO: 50 cells on missing setup paths swapped to SLVT
   ECO: 24 drivers sized
   ECO: 6 hold buffers on 6 endpoints
   ECO: 78 cells new or resized, 195 nets routed again
   ECO: 1696 nets on lane pins routed again
   Detailed route after the ECO: 0 violations
   Hold buffers 2815, 205.2 um2, 5.86% of cell area
   SLVT cells 76 of 25277, 0.3%

3. Sign-off and the project's scripts
=====================================

The full sign-off run (``signoff run -j 10 signoff/gahnite_rrc.toml
--record``) on the final layout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -9.6e-05 ns (at least 0), u_parser.remaining_q[1]$_SDFFE_PP0P_/QN to u_coef_bank_7.u_ram/addr_in[1]; 1 of 10790 endpoints miss
   FAIL  clocks       12 of 13 items passed
           fail port_skew/func/SS/clk_core: 0.053634 ns (at most 0.05), smp_data[7]$_SDFFCE_PN0P_/CLK at 0.5256, mean 0.472; 22 of 260 port registers over
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

Hold now passes in both modes at every corner. The project's scripts on
the final layout: scan shift (20 chains, 20,365 flops), four-state, hold
buffers 5.86%, SLVT 0.30%, insertion 525.6 ps, clk_core skew outside the
schedule 82.1 ps, clk_sym 6.7 ps, utilization 51.2%, channels 10.824 um,
the skew schedule table with every group within 15 ps at SS, and the
idle ratio (6.49%, 7.179 mW idle over 110.606 mW under the workload), all
pass. Flat timing of the routed top with the routed lanes fails func-mode
setup at SS by 0.1 ps on the same path as sign-off, and passes func hold at
FF (+3.5 ps) and shift mode (hold +3.5 ps at SS, +0.5 ps at FF).

4. What the two misses call for
===============================

The setup miss runs from the parser's ``remaining_q[1]`` to bank 7's
address through ``place6022``, a BUFx2 that drives 26.5 fF with a 176 ps
slew behind an OR4. It read +0.8 ps in run T12 and was not among the
endpoints within 3 ps that the checks list, and the ECO's changes elsewhere
moved it. The bus rule of the route stage sizes only the buffers between a
bank pin and the first logic cell, so it did not reach this one. The next
run needs a second round of checks after the ECO route, so that the round
that the last changes shift is checked again, and a wider setup window in
the first round.

The port skew is set by the leaves of the output registers that lie far
from the branch's last stage. Their input net spans the east strip, and
their arrivals were 47 to 53 ps after the group's target. Sizing the leaf
up moved the latest register by 1.7 ps, against the 10.5 ps that the
trial on the extracted wires predicted. The trial keeps the wires that
were extracted for the old cell, while the ECO run placed and routed the
larger cell anew, so the trial's figure is an estimate. The cause is the long input net, so the fix belongs in the
clock stage, where the leaves of a large branch need a second level of
drivers along the strip.

.. table:: Run T12 against run T13 (sign-off)

   ============================== ================= ==================
   Figure                         Run T12           Run T13
   ============================== ================= ==================
   setup at SS                    +0.8 ps           -0.1 ps
   hold, worst of modes, corners  -4.3 ps shift SS  passes
   port skew clk_core at SS       56.7 ps           53.6 ps
   port registers over 50 ps      34 of 260         22 of 260
   hold buffers                   5.85%             5.86%
   ============================== ================= ==================
