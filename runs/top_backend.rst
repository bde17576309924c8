==============================
Runs T5 to T7: top back end
==============================

The top ``gahnite_rrc`` was taken from placement through the clock tree to
the skew schedule and into routing. Stages: the commands of ``make
top-cts`` and ``top-route``, each on 4 threads. Runs T5 (the lane flow's
tree settings) and T6 (the final settings and the branches) used the lane's
placed abstract. Run T7 used the lane's routed views, on which floorplan,
power grid and placement were run again (placed setup slack +21.0 ps with
ideal clocks).

1. Register tree
================

The first tree used the lane flow's settings: clusters of 24 sinks within
40 um, BUFx12 and smaller. It had seven levels, and the registers in the
east strip were reached across the lane array.

.. code-block:: text

   clkbuf_0_core_clk ... clkbuf_4_14__f_core_clk, wire9391, wire9390,
   clkbuf_leaf_114_core_clk          1633.3   (smp_data[18] at 633 ps, SS)
   Clock clk_core  min 268.5 (u_window.window_delay_q[67])
                   max 687.6 (smp_data[18])            skew 419.1

Clusters of 40 sinks within 60 um, with a BUFx24 root and BUFx16f and
BUFx12 inside, gave four levels. The output registers in the east strip
were taken off the tree and given a branch of their own at offset 0 (group
``sample_out``), because the tree reached them 150 ps after the rest, and
they are port registers, which sign-off holds to 50 ps of the mean.

The table compares the two trees at SS, with placement parasitics and
without the OCV derates.

.. table:: Register tree at SS

   ============================ ================= =================
   Figure                       Lane settings     Final settings
   ============================ ================= =================
   levels                       7                 4
   mean arrival (ps)            about 515         357.8
   spread (ps)                  268 to 688        335 to 391
   ============================ ================= =================

2. Branches
===========

Every scheduled sink (8 bank clocks, the beam table, the accumulator's
``frac_q`` and ``step_q``, the output registers, the FIFO read and write
clocks and the 8 root gates) is disconnected before the tree is built and
hung on a chain of its own afterwards. Chains have a BUFx24 every 100 um
and run along the spine. A branch can only be slowed, so the tree is first
delayed at its root until the latest branch can reach its target, up to a
mean of 580 ps, and each early branch then gets delay buffers and a leaf
size that brings it nearest its target.

The first branches hung straight on the clock mux output. The mux is an
AO22x2, and 20 chain heads on it slowed the whole tree from 358 to 618 ps
at SS. The heads now hang on a BUFx24 of their own beside the mux (370.6
ps). The root gates are fed by a spine trunk, one BUFx24 per lane column,
with the mux moved to the west end of the spine.

On the lane's placed abstract the lane clock pin carries every lane flop
(962 fF), so the root gates reached the lanes 3 ns late and hold repair
found 3,182 misses. Those runs were stopped, and the schedule was judged on
the routed views only.

The table gives the error of each branch at SS after tuning in run T7, with
placement parasitics.

.. table:: Offsets to target at SS after tuning, run T7

   ================================ ==================
   Branch                           Error (ps, + early)
   ================================ ==================
   coef banks 0, 1, 2, 4, 5         -2.3 to +5.9
   coef bank 6                      -19.1
   coef banks 3, 7                  -49.4, -53.9
   beam table                       -6.1
   accumulator                      -7.5
   sample_out                       -61.9
   lanes 0, 1, 4, 5                 +0.5 to +10.7
   lanes 2, 6                       -45.5
   lanes 3, 7                       -94.0
   FIFO read, FIFO write            -4.8, +9.8
   ================================ ==================

The schedule script gives the same picture on the clock stage's database,
read one corner a session with placement parasitics:

.. code-block:: text

   SS: mean arrival at 2907 ordinary registers 574.2 ps
   FF: mean arrival at 2907 ordinary registers 310.4 ps
   =========== ==== ============= ============ =============== ============ ===============
   Group       Pins Intended (ps) SS mean (ps) SS range (ps)   FF mean (ps) Verdict
   =========== ==== ============= ============ =============== ============ ===============
   coef_banks  8    -100          -83.7        -103.8 to -44.0 -38.6        FAIL by 41.0 ps
   beam_table  1    -100          -92.1        -92.1 to -92.1  -57.1        pass
   accumulator 44   -60           -50.8        -51.8 to -49.8  -34.7        pass
   window      256  +0            -10.5        -19.6 to -1.9   -8.5         pass
   sample_out  193  +0            +64.0        +52.7 to +144.8 +58.6        FAIL by 49.0 ps
   fifo_read   2    +0            +5.9         +5.7 to +6.1    -4.0         pass
   lanes       8    +0            +33.9        -8.8 to +95.9   +30.7        FAIL by 80.9 ps
   ordinary    2651 +0            +1.0         -19.1 to +25.1  +0.8         pass
   =========== ==== ============= ============ =============== ============ ===============
   FAIL: 3 group(s) more than 15 ps from their offset at SS

The mean of the ordinary registers is 576.2 ps at SS after 4 delay buffers
at the tree root, against the limit of 600 ps. The far banks, the far lanes
and the east strip stay late, because every chain stage costs 50 to 55 ps
at SS, the clk_core port reaches the mux 85 ps after the pin and the mux
itself takes 118 to 124 ps.

3. Hold in a session with two corners
=====================================

With SS and FF loaded together, hold repair after the tree found 3,345
misses, worst -242.7 ps at ``u_lane_7/scan_in[0]``, and its buffers filled
the west end of the spine until legalisation failed (DPL-0036). The lane
clocks are generated at the root gates, and in a session with both corners
OpenSTA took their latency from the fast corner at the slow one too (267.8
ps at the lane 7 pin, against 487.8 to 505.7 ps with SS alone). The same
path from lane 7 to ``smp_data[182]`` is -198.7 ps in the two-corner report
and +81.4 ps at SS alone. Hold is therefore repaired on the routed database
in a session with the fast corner only, and the clock stage repairs setup
only.

4. Timing at the clock stage and at global route
================================================

Setup is repaired at the clock stage and at global route, and hold is left
to the routed database (section 3). The figures below are from sessions with
one corner each, on the global-route database with placement parasitics.

The table gives the timing after global route at each corner.

.. table:: Timing after global route, run T7

   ======================= =========== =========== =============================================
   Corner                  Setup (ps)  Hold (ps)   Worst hold endpoints
   ======================= =========== =========== =============================================
   SS                      +9.2        -53.8       FIFO ``wdata_in`` (macro hold 50 ps),
                                                   ``u_dwell_seq.time_q`` from ``sf_time``
   FF                      +166.0      -64.9       ``smp_valid`` and ``smp_data`` scan inputs,
                                                   lane 3 and 7 ``scan_in``
   ======================= =========== =========== =============================================

TNS at SS is 0. The worst setup endpoint is ``scan_out[6]``, a lane's scan
output straight to a port. SLVT is 58 cells (0.3%), and the utilization that
OpenROAD reports is 51%.

5. Global route
===============

With adjustments of 0.25 on M2 to M5 and 0.10 on M6 and M7, global routing
kept 154 gcells over capacity after five extra iterations (113 on M6, 30 on
M4, 11 on M2), nearly all over the lane rows at x 200 to 350 um, where only
M6 and M7 are free and the window and phase buses cross between the M6
straps. The router itself proposed a lower adjustment there.

.. code-block:: text

   M6             1688208        183915           10.89%             1 /  0 / 113
   Total         10282226        697400            6.78%             4 /  0 / 154
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%

With 0.15 on M2 to M5 and none on M6 and M7, global routing ended with no
overflow after three extra iterations, and again after the repairs at
global route.

.. code-block:: text

   M6             1972149        171900            8.72%             0 /  0 /  0
   Total         11628095        671934            5.78%             0 /  0 /  0

6. Open items
=============

Detailed routing of run T7 started at 12:55 on the machine clock. Its first
pass took 20 minutes on 4 threads (20 GB) and left 13,338 violations, most
of them end-of-line keep-out, shorts and spacing on M2 (6,965), with 164
``Rect Only`` on M4 at the SRAM pins. The run was ended in its first repair
pass, with 10,558 violations left at 40% of that pass, when the session's
runs were stopped. The routed figures, the hold ECO, the GDS, the views and
the sign-off run are therefore not available, and nothing below has been
checked on a routed database. At about 20 minutes a pass, detailed routing
needs its own session; the M2 end-of-line and short markers should be read
on the congestion map before the next attempt.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13338.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1089     37    195      5    231     70    120     19    446      2      1
   eolKeepOut           0   3225      0    335      0    743      0    752      0     63      0      3

- Skew schedule: at placement the far banks (3 and 7), the far lanes (2,
  3, 6 and 7) and the east strip are 45 to 95 ps late at SS. The next run
  should put a BUFx24 repeater on the ``clk_core`` port net (85 ps from the
  pin to the mux now), feed the spine trunk with fewer and longer stages,
  and relieve the west end of the spine, where the mux, the branch roots and
  the delay buffers crowd the window registers (the branch root took 80 ps
  for 12 loads, and one ``sample_out`` leaf 101 ps).
- The routed arrivals at SS and FF come from ``make top-views`` and ``make
  top-skew-schedule``, which have not run.
- Hold repair runs in the finishing stage with the fast corner only. Slow
  corner hold (-53.8 ps at placement) is left to the buffers that the fast
  corner adds, and must be confirmed by sign-off.
- The lane's typical view (``rrc_lane_TT.lib``), which sign-off reads for
  power, is not among the lane's views yet.

The open items above were taken up in run T9 (record: Run T9: top clock
tree, routing and GDS).
