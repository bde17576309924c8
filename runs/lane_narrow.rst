==============================================
Run L5: lane narrowed to its measured growth
==============================================

Run L4 signed off with the lane at 51.8% utilization against the 58%
target. The floorplan had allowed 20% growth from the scan netlist for the
clock tree, hold buffers and repair, and the routed lane grew 7% (1,889 to
2,019 um2), because setup was met with margin from placement on. Run L5
allows 8% (``floorplan_growth`` 1.08 in the lane settings) and changes
nothing else. The whole lane flow was rerun with ``make lane-finish
lane-views`` (floorplan to views in 22 minutes, 4 threads), then ``signoff
run signoff/rrc_lane.toml --record`` and ``make lane-checks``.

.. code-block:: text

   Floorplan: cells 1732.9 um2, 2146 flops, scan 156.4 um2, core 3518.1 um2
   Floorplan: die 44.928 x 84.000 um, 307 rows
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS rrc_lane: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record
   PASS utilization: 57.7% of the core, target 58% +/- 3 points

The table compares the two signed-off runs, from sign-off's figures and the
project's scripts.

.. table:: Lane before and after narrowing

   ================================ ============= =============
   Figure                           Run L4        Run L5
   ================================ ============= =============
   die (um)                         49.68 x 84    44.93 x 84
   utilization                      51.8%         57.7%
   setup slack at SS                +153.5 ps     +145.8 ps
   hold slack at FF / SS            +6.3 / +13.5  +5.7 / +11.4
   clock latency at SS (mean)       169.6 ps      170.3 ps
   clock skew (sign-off)            17.7 ps       21.9 ps
   clock pin slew at TT             30.2 ps       25.2 ps
   hold buffers                     3.84%         3.96%
   SLVT cells                       0%            0%
   static IR drop, worse rail       0.39%         0.44%
   wire length                      61,312 um     63,269 um
   detailed-route violations        0             0
   ================================ ============= =============

Timing lost 8 ps of setup slack and 0.6 ps of hold slack at FF, and the
detailed router went from 3,604 violations after its first pass to none. The lane's
views changed width, so the top's floorplan, placement and clock tree (runs
T4 and T7, made on the 49.68 um lane) must be rebuilt on them. That rebuild
has not been run.
