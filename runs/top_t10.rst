=========================================================
Run T10: reset-safe ready, scan chain ends and clock ECO
=========================================================

Run T10 takes the top ``gahnite_rrc`` from synthesis to GDS again, on the
signed-off lane of run L5, after the fixes that the sign-off of run T9
called for. The lane RTL and the lane flow did not change. Stages: ``make
top-cts``, ``top-route``, then ``top-finish`` and ``top-views`` (which run
``top-setup-eco`` and ``top-shift-hold`` on the way), on 8 threads.

1. Gate-level simulation
========================

In run T9 the top bench failed on both netlists from the all-ones start and
from some random starts, and passed on the RTL from zeros. The RTL bench
fails the same way once its registers start from random values
(``+verilator+rand+reset+2``, seed 3), so the netlists were not at fault.
A trace of the symbol interface showed the cause in the first cycles:

.. code-block:: text

   cycle  rst_sym_n  sym_clear  s_axis_tvalid  s_axis_tready  header
   0      0          1          1              1              63
   2      0          1          1              0              0
   31     1          0          1              1              0      dropped

The ready register takes its first value at the first ``clk_sym`` edge, so
from a random power-up state it can read 1 at that edge, while the reset
is held and the FIFO ignores the beat. The testbench then counts the
header of the first coefficient packet as taken, and the FIFO drops each of
its 62 continuation beats: 62 ``stat_pkt_drop`` pulses in the idle run, and
in the other runs 62 coefficient rows missing from every bank, which gave
wrong samples wherever a dwell read one of them.

The specification asks that no port take a transfer while the logic behind
it is in reset, from a random start state too. The ``clk_sym`` reset
synchronizer clears without a clock, so its output now masks the ready
register, and ``s_axis_tready`` falls as soon as ``rst_sym_n`` is asserted.
The model holds ``tready`` low while ``rst_sym_n`` is low, so a beat offered
at a ``clk_sym`` reset is held and taken after the release, and the
``reset_min`` vectors were written again. The RTL bench then passes every
run from zeros, ones and five random starts.

The sign-off ``gatesim`` item, run alone on the synthesized netlist of run
T10 (``signoff run --only gatesim``; its final netlist was still run T9's):

.. code-block:: text

   synth/test=workload pass passes from seed1, seed2, seed3, ones
   synth/test=idle pass passes from seed1, seed2, seed3, ones
   ...
   synth/test=reset_min,seed=3 pass passes from seed1, seed2, seed3, ones
   final/test=idle fail fails from seed1, ones: BENCH FAIL idle cycle 3160:
     stat_pkt_drop pulsed 62 times in cycles 0 to 3159, expected 0 to 0

All 12 runs pass on the synthesized netlist from every start.

The same change forms the three FIFO fill levels from registers only, and
lets the packet check select among them, which takes the pointer
subtraction off the input path into the ready register (section 4).

2. Scan chain ends
==================

Chain 16 ended on ``u_axis_fifo.u_read_gray_to_sym.first_stage[6]`` in run
T9. The stitching swapped a first stage at the end with the flop before it,
which was another first stage of the same synchronizer. The stitching now
moves the last flop that is no first stage to the end of the chain.

3. Clock tree changes
=====================

The clock tree and its ECO stages changed in four places, each from a
figure of run T9:

- The ordinary ``clk_core`` registers came out 36.6 ps later on the final
  extraction than on the route's (median of 2,907 registers). The schedule
  ECO had swapped a delay buffer of the bank 1 branch on the tree's first
  net, ``core_tree_hub_net``, so the finishing run routed that net again
  from scratch, and it came back 85 um longer, over the lower lane row
  (4,722 against 2,930 ohm, slew 167 against 101 ps at the first tree
  buffer). The schedule ECO now changes only nets that a branch built for
  itself: it takes out no delay buffer that hangs on the tree or the lane
  trunk, and puts a new one behind the branch's head.
- The output registers' branch cut its leaves in slices along x, and one
  leaf spanned 125 um from the east strip to the lane 0 registers in the
  middle (124.7 ps of clock-pin slew at TT). Leaves are now made by halving
  the sinks across the longer side of their box, and a last stage that
  feeds leaves is a BUFx24.
- Under ``scan_clk`` the ``clk_sym`` tree was levelled with the ``clk_core``
  tree by eleven delay buffers, balanced at FF. At SS they put the
  ``clk_sym`` registers 240 ps after the registers that the shift port
  budgets count from, so hold from the symbol inputs failed in shift mode
  and its hold buffers took 260 ps of setup from the func path into
  ``s_axis_tready``. The trees are now left apart, and shift-mode hold
  repair pads the ``clk_sym`` to ``clk_core`` paths of shift mode instead,
  which are bounded crossings in func mode.
- The ``test_mode`` net and the two clock mux selects were single wires of
  up to 280 um (668 ps of slew at SS), because case analysis held them in
  every repair. ``test_mode`` is now released with ``scan_en`` for the clock
  stage's electrical repair, and the ``clk_core`` mux's select inverter is
  placed beside the mux.

Two margins went up as well. The electrical repair at global route keeps
20% of slew in hand, since 57 pins of the window nets to the lanes stood up
to 61 ps over the 320 ps limit in sign-off at SS. Func-mode hold is
repaired with 20 ps of margin at FF, since a path into ``lane_phase``
missed by 24.9 ps after a repair with 6 ps.

4. Placement, clock tree and global route
=========================================

.. code-block:: text

   Stage 4_place: worst slack max 22.0;tns max 0.0;Design area 46718 um^2 51% utilization.
   Stage 5_cts: worst slack max 17.4;tns max 0.0;Design area 46860 um^2 51% utilization.
   Stage 6_1_global_route: worst slack max -0.2;tns max -0.2;Design area 46877 um^2 51% utilization.

Global routing ended with no overflow, and setup after its repairs was
-0.2 ps (run T9: -23.6 ps). The electrical repair with 20% slew margin
added 69 buffers on 193 nets. At the clock stage every scheduled branch
was within 12.7 ps of its target except the accumulator (17.9 ps late),
which the schedule ECO trims on the routed wires.

5. Detailed route
=================

The first detailed route converged to one violation by its eighth pass
and kept it to the fiftieth, when it was stopped. The single-threaded
sixth pass took 31 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13292.
   [INFO DRT-0199]   Number of violations = 2623.
   [INFO DRT-0199]   Number of violations = 2023.
   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 22.
   ...
   [INFO DRT-0199]   Number of violations = 1.

   violation type: Metal Spacing
           srcs: inst:u_lane_1 net:net9098
           bbox = (253.4400, 121.9680) - (253.4580, 121.9810) on Layer M3

The lane's abstract blocks M3 up to its edge along the spine (``RECT 0
0.043 43.848 84``), and the window net ``net9098``, from a slew repair
buffer at (239.8, 123.8) um, ends an M3 segment 13 nm above it. A second
run stopped after 16 passes and routed that net again alone, twice: it came
back to the same spot both times. The stage now routes each net in a
violation again together with every net whose guides pass within 2 um of
it, and from the second round on blocks the spot on its layer.

In the third run that repair did not converge either. Each of the first
two rounds ripped up more nets and ended with M3 shapes of the same nets
13 nm above the same edge of ``u_lane_1``, also at the spot blocked before
the second round:

.. code-block:: text

   Detailed route: 1 violations
   Detailed route, round 1: routing 167 nets again, around net9098
   Detailed route, round 1: 2 violations
   Detailed route, round 2: routing 231 nets again, around net9098
   Detailed route, round 2: 3 violations
   Detailed route, round 3: routing 338 nets again, around net9098, net8257

   bbox = (253.4400, 121.9680) - (253.4580, 121.9810) on Layer M3   net9098
   bbox = (258.0480, 121.9680) - (258.0660, 121.9810) on Layer M3   net9098
   bbox = (246.4560, 121.9680) - (246.4740, 121.9810) on Layer M3   net8257

The third round, with the three spots blocked, ended with the same three
violations, and the stage stopped. The failed database holds none of the
three shapes: ``net9098`` runs on M2 at y 122.085 and 122.229 um there, no
net has a shape at the other two spots, and the five blockages stand over
the markers. A second ``detailed_route`` in the same session therefore
judged its own stale copy of the destroyed wires. In a new session, the 225
nets of the last round, routed again in a window of the failed database
(x 230 to 315 um, y 115 to 131 um), came out clean in six passes.

The first pass's violation fits a VIA23 on the lowest M2 track above the
lane, 27 nm from its edge, whose M3 enclosure ends 13 nm from the lane's M3
blockage against an 18 nm minimum. The band between the lane and the first
row of the spine (y 121.968 to 123.120 um) holds no rows and no cells, so
the global router used its M2 as free capacity: ``net9098`` runs along it
from x 242.8 to 259.4 um, driven by a slew-repair buffer beside the lane's
corner. Run T9, without that buffer, had vias on that track only past the
end of the lane's blockage.

The route stage now blocks that M2 track along each lane's edge on the
spine before detailed routing, and a new session (``route_repair.tcl``)
routes the nets of any violation that is left again with their neighbours,
before the database is saved and extracted. A first trial of that session
on the failed database (its five blockages removed) stopped in its first
repair pass with DRT-1231 at pins of ``u_lane_4`` and ``u_lane_5`` whose
nets it had not touched, as the finishing run of run T9 did, so the repair
now routes every net on a lane pin again too. A second trial, with 1,906
nets routed again, went through 5,156, 841, 547, 198, 116 and 77
violations in its first six passes and had not ended when this record was
last written, so whether the repair converges is not known. Run T10 has
not reached GDS:
the route stage with these changes has not run in full, and no later
stage has run.
