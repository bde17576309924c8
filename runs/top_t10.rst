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
violations in its first six passes; it ended with the session before it
finished.

6. Route with the blocked track and the repair session
======================================================

``make top-route`` then ran both scripts on the database of section 4.
The first detailed route followed the same course as before (13,292,
2,623, 2,023, 220, 86, 22 and 15 violations in its first passes, 69
minutes on 8 threads) and ended its sixteen passes with the same single
violation:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_lane_1 net:net9098
           bbox = (253.4400, 121.9680) - (253.4580, 121.9810) on Layer M3

The routed database shows why the blocked track made no difference:
``net9098`` runs on M2 at y 121.995 um from x 243.261 to 253.449 um, inside
the new M2 blockage (y 121.968 to 122.013 um, x 244.032 to 288.960 um),
with a VIA23 at x 253.449 um whose M3 enclosure is the violation. The
route stage creates the blockages after ``pin_access``, which loads the
design into the detailed router, and the router works from that copy, so
the first detailed route never saw them. This is the same behaviour that
made the in-session repair rounds of section 5 judge destroyed wires.

The repair session read the saved database, blockages included, and routed
1,808 nets again (``net9098``, its neighbours within 2 um and every net
on a lane pin):

.. code-block:: text

   Detailed route: 1 violations
   Detailed route repair: routing 1808 nets again, around net9098
   [INFO DRT-0199]   Number of violations = 4967.
   [INFO DRT-0199]   Number of violations = 794.
   [INFO DRT-0199]   Number of violations = 481.
   [INFO DRT-0199]   Number of violations = 212.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route repair: 0 violations

It took 39 minutes on 8 threads. The route stage of run T10 therefore
ends clean, with the M2 track along each lane's spine edge free of wires,
but only through the repair session. The blockages belong before
``pin_access``, so that the first detailed route honours them; that change
reruns global routing and is left for the next route of the top, and the
stage's comment that the track is blocked for detailed routing holds only
from the repair session on.

7. Finishing stages
===================

``make top-views`` then ran the schedule ECO, shift-mode hold, the
finishing run and the views, on 8 threads.

The schedule ECO read the routed extraction at SS (setup +5.3 ps) and took
11 delay buffers out of late branches: one from each lane tap, one from the
output registers and one each from coef banks 3 and 7. It judges each
change on the extraction from before the change, and OpenSTA drops the
parasitics of a net whose pins change, so a branch behind a changed net
reads early until the net is routed and extracted again. The ECO's own
figures show it: banks 3 and 7 read 32.5 ps early after their buffers came
out, the FIFO read clocks 44.0 ps early without a change of their own, and
setup read -32.2 ps. The final figures of section 8 are the ones that
count.

.. code-block:: text

   Setup on extracted parasitics at SS: worst 5.3 ps
   Schedule ECO: 11 delay buffers out, 0 in, 0 cells new or resized, 14 nets to route

Shift-mode hold: with the clk_sym tree no longer levelled under
``scan_clk``, its registers are clocked 171.0 ps before the clk_core
registers at FF (310.8 against 481.8 ps). The hold repair added 207
buffers and stopped with RSZ-0064, with 15 endpoints of the clk_core
synchronizer of the FIFO's publish pointer still short:

.. code-block:: text

   Shift trees: clk_core mean 481.8 ps, clk_sym mean 310.8 ps at FF
   Shift hold before repair: worst -189.2 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Shift hold after repair, estimated on the new nets: worst -139.7 ps

The finishing run repaired func-mode hold at FF from -53.7 ps to +20.0 ps
with 2,292 buffers, routed 3,834 nets again together with the 1,707 nets on
lane pins, and detailed routing went from 6,879 violations to none in 14
passes. Its closing figures:

.. code-block:: text

   Detailed route after the ECO: 0 violations
   Cell area 3429.0 um2, macros and lanes 43451.7 um2, core 92033.3 um2, utilization 50.9%
   Hold buffers 2730, 199.0 um2, 5.80% of cell area
   SLVT cells 36 of 25181, 0.1%

8. Sign-off and the project's scripts
=====================================

The full sign-off run (``signoff run -j 8 signoff/gahnite_rrc.toml
--record``, both modes, every corner) on the final layout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 107 s
   PASS  crossings    7 of 7 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 414 s
   FAIL  electrical   11 of 13 items passed, 718 s
           fail slew/func/SS: 31 pins over; worst place7196/Y 0.3624 ns (at most 0.32), place7095/Y 0.3508 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 718 s
           fail setup/func/SS: -0.001911 ns (at least 0), beat_data[100]$_SDFFE_PP0P_/QN to u_coef_bank_7.u_ram/wd_in[100]; 1 of 10790 endpoints miss, by 0.001911 ns in all
           fail hold/func/FF: -0.00898 ns (at least 0), u_axis_fifo.read_pointer[5]$_SDFFE_PP0P_/QN to u_axis_fifo.u_ram_upper.u_ram/raddr_in[5]; 11 of 10785 endpoints miss, by 0.04869 ns in all
           fail hold/shift/SS: -0.12552 ns (at least 0), u_axis_fifo.publish_gray[4]$_SDFFE_PP0P_/QN to u_axis_fifo.u_publish_gray_to_core.first_stage[4]$_SDFF_PP0_/D; 15 of 10790 endpoints miss, by 0.9529 ns in all
           fail hold/shift/FF: -0.13659 ns (at least 0), u_axis_fifo.publish_gray[4]$_SDFFE_PP0P_/QN to u_axis_fifo.u_publish_gray_to_core.first_stage[4]$_SDFF_PP0_/D; 22 of 10790 endpoints miss, by 1.266 ns in all
           fail output_hold/shift/FF: -0.012227 ns (at least 0), u_axis_fifo.tready_q$_DFF_P_/QN to s_axis_tready; 2 of 228 endpoints miss, by 0.02306 ns in all
   FAIL  clocks       11 of 13 items passed, 1010 s
           fail slew/func/TT: 95.93 ps (at most 60), smp_data[20]$_SDFFCE_PN0P_/CLK; 1 of 3203 pins over
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1527 s
   SIGNOFF FAIL gahnite_rrc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts on the same layout (``make -k top-checks
top-skew-schedule flat-checks``): scan shift through all 20 chains (20,365
flops, 2,178 cycles), the four-state run (no unknown value) and its bad
case, hold buffers 5.80%, SLVT 0.14%, insertion 528.1 ps at the latest
clk_core sink, skew outside the schedule 69.9 ps (clk_core) and 7.0 ps
(clk_sym), utilization 51.2%, channels 10.824 um and the idle ratio (7.15 over
110.31 mW of standard-cell power, 6.48%) pass, and each bad case fails as
it should. Flat timing finds the sign-off's func misses (setup
-1.9 ps at SS into bank 7, hold -9.0 ps at FF into the FIFO RAM) and the
shift-mode hold misses at the synchronizer (-125.5 ps SS, -136.6 ps FF),
and one more at SS in shift mode, -3.9 ps into ``u_lane_6`` ``coef_r[1]``
SI. The skew schedule table:

.. code-block:: text

   SS: mean arrival at 2907 ordinary registers 498.2 ps
   FF: mean arrival at 2907 ordinary registers 301.7 ps
   Group       Pins Intended (ps) SS mean (ps) SS range (ps)  FF mean (ps) Verdict
   coef_banks  8    -100          -86.5        -99.2 to -75.4 -78.4        FAIL by 9.6 ps
   beam_table  1    -100          -89.2        -89.2 to -89.2 -67.2        pass
   accumulator 44   -60           -42.9        -43.8 to -42.3 -36.1        FAIL by 2.7 ps
   window      256  +0            -2.4         -19.6 to +16.0 -2.2         pass
   sample_out  193  +0            -2.9         -12.2 to +21.4 -13.8        pass
   fifo_read   2    +0            +40.2        +40.2 to +40.2 +11.2        FAIL by 25.2 ps
   lanes       8    +0            -1.8         -5.7 to +3.7   -25.0        pass
   ordinary    2651 +0            +0.2         -26.1 to +32.4 +0.2         pass
   FAIL: 3 group(s) more than 15 ps from their offset at SS

Before and after, both from the full sign-off run and the project's
scripts on the final layout:

.. table:: Run T9 against run T10

   ================================ =================== ===================
   Figure                           Run T9              Run T10
   ================================ =================== ===================
   Gate-level simulation            fails (idle, ones)  24 of 24 pass
   Crossings                        chain 16 fails      pass
   Setup at SS                      -112.8 ps, 24 ends  -1.9 ps, 1 end
   Func hold at FF                  -24.9 ps            -9.0 ps, 11 ends
   Shift hold                       -91.5 ps SS         -136.6 ps FF
   Slew over 320 ps at SS           61 pins, 668 ps     31 pins, 362.4 ps
   Clock-pin slew at TT             124.7 ps, 32 pins   95.9 ps, 1 pin
   clk_core insertion, latest sink  632.4 ps            528.1 ps
   clk_core skew outside schedule   181.9 ps            69.9 ps
   Schedule groups outside 15 ps    6 of 8              3 of 8
   Hold buffers                     4.90%               5.80%
   Static IR drop, VSS              1.90%               1.90%
   Standard-cell power (sign-off)   184.19 mW           184.22 mW
   ================================ =================== ===================

9. What the misses call for
===========================

None of the misses asks for an RTL change, and the RTL is frozen from
this run on. Each asks for a change in the layout flow:

- Shift-mode hold at the synchronizer: the first stages are SDFHx1 scan
  flops, and the Liberty view gives their D pin a hold check without a
  condition beside the ``!SE`` ones, so the timer checks a pin that shift
  mode does not sample. The shift SDC can take those checks off only with
  a proof or a testbench assertion that D is not sampled while
  ``scan_en`` is 1. Until then the repair would need about 140 ps of delay
  on each of 15 paths at FF. A trial on run T10's layout, with
  ``set_false_path -hold -to [get_pins {u_axis_fifo.*first_stage*/D}]``
  added to a copy of the shift SDC outside the repository and ``signoff
  run --only slack,exceptions,sdc,constrained``, passed the exceptions,
  sdc and constrained groups, and shift-mode hold then missed by 6.4 ps at
  SS (``scan_in[17]`` to the gearbox read pointer's SI, 5 endpoints),
  4.3 ps at TT and 9.0 ps at FF (the FIFO RAM read address, as in func
  mode). Run T10's shift SDC does not hold that exception; run T11 adds
  it (record "Run T11").
- Func hold at the FIFO's upper RAM: the finishing run's hold repair read
  +20.0 ps on estimated wires for its new buffers, and the extraction of
  the routed buffers gave -9.0 ps. An ECO on the routed database, judged
  on its extraction, is the next stage.
- The 31 window nets into the lanes are driven by BUFx2 cells from
  placement; a size up of those drivers in the same ECO, and the setup
  endpoint at bank 7 (1.9 ps).
- The schedule ECO should extract or estimate each net it changes before
  it judges the change.
- The lane-edge blockage belongs before ``pin_access`` in the route stage.
