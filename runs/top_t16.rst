==================================================
Run T16: the top from its routing stage, again
==================================================

Run T16 rebuilds the top from its routing stage in the release checkout at
commit 1a7bcec, whose build folder held run T15 (record "Run T15").
Synthesis, floorplan, power grid, placement and clock tree are run T15's:
their inputs' content (the chain-end rule of commit 4b33d17 included) did
not change between commits d1d31fb and 1a7bcec, so make did not run them
again. The lane was not run again either; its sign-off passed again at the
start of the run. Threads are pinned in the scripts (8 for the top), and
make ran as ``make -j2 THREADS=8 signoff``.

1. The changes
==============

Against run T15 (commit d1d31fb), commit 1a7bcec changes the stages after
the clock tree:

Weak buffers before the routing stage's repair
   Run T15's worst routed path ran from ``u_parser.remaining_q[1]`` to the
   address of coefficient bank 2 through three BUFx2 of placement's
   repair in a row. The routing stage now sizes every buffer of drive 1 to
   3 with over 100 ps of output slew at SS, on a path within 30 ps of
   setup on the global route's estimate, to BUFx6f before its timing
   repair. It took 19 buffers, ``place6022`` and ``place6021`` among them,
   and ten of the ``s_axis`` input buffers.

Legalisation and a full global route, in rounds
   In run T15 the repair ended at -1.8 ps, but legalisation then moved
   cells by up to 36 um and the incremental global route read -59.3 ps.
   Cells that the repairs did not change are now locked while the changed
   ones are legalised, and the design is routed globally again from
   scratch with the congestion iterations of the first route; repair,
   legalisation and route go round up to three times while setup is
   missed on the route's estimate.

Pin access in the finishing stage
   Run T15's finishing stage stopped on DRT-1231 at
   ``u_parser.bank_mask_q[1]/SE``. It now lists such pins and stops, and
   make runs it again, routing every signal net on the listed pins' cells
   anew, as the ECO stage already did (the wrapper moved to
   ``flow/top/eco_route.tcl`` for both).

2. Routing
==========

The routing stage's log, from design repair to the last round:

.. code-block:: text

   Lane bus drivers: 242 buffers sized to BUFx6f, 241 nets driven by other cells left as they are
   Coefficient bus: 788 repeaters sized to BUFx6f
   Weak buffers on near-critical paths: 19 sized to BUFx6f (place7429 136.6 place7428 158.5 ... place6022 123.7 place6021 105.1 ...)
   Global route round 1: worst setup -25.7 ps
   Global route round 2: worst setup -22.8 ps
   Global route round 3: worst setup -18.2 ps
   Stage 6_1_global_route: worst slack max -18.2;worst slack min -127.0;tns max -20.0;Design area 46953 um^2 51% utilization.

Every round's global route ended with no overflow. Legalisation in the
first round moved the changed cells by up to 39.1 um (the 1,030 lane and
coefficient bus buffers sized to BUFx6f among them) and by 0.1 um in the
later rounds. The three misses left after the third round are scan inputs
of the flow's SDC, which leaves ``scan_en`` free: ``scan_in[13]`` and
``scan_in[15]`` into ``u_lane_6`` and ``u_lane_7`` (-18.2 and -1.8 ps),
each a BUFx12f at the port driving some 28 fF of wire to the lane's pin.
The coefficient address path of run T15 no longer appears among them.

The detailed route ended clean in 33 minutes, and the extraction read
+21.0 ps at SS (run T14: +5.9 ps, run T15: -32.7 ps):

.. code-block:: text

   [INFO DRT-0267] cpu time = 03:58:56, elapsed time = 00:33:29, memory = 19723.73 (MB), peak = 22639.90 (MB)
   Detailed route: 0 violations
   Setup on extracted parasitics at SS: worst 21.0 ps

The schedule ECO on the routed database put in three delay buffers
(setup +22.0 ps on its placement estimate). Shift-mode hold was repaired
at FF from -62.7 ps and read +11.7 ps at SS after its own repair.

3. Finishing stage and ECO
==========================

The finishing stage found func-mode hold at -53.9 ps at FF on the route's
extraction, put in 2,110 hold buffers and routed 3,923 nets and the 1,705
nets on lane pins again. Its detailed route found access at every pin and
ended clean in 50 minutes, so make ran it once:

.. code-block:: text

   Hold on extracted parasitics: worst -53.9 ps
   [INFO RSZ-0032] Inserted 2110 hold buffers.
   Detailed route after the ECO: 0 violations
   Stage 7_2_finish: worst slack max 192.9;worst slack min 19.5;tns max 0.0;Design area 47160 um^2 51% utilization.

(The stage's own figures are at FF, the one corner it loads.) The six ECO
check sessions then listed:

.. code-block:: text

   ECO check func FF: 0 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check func SS: 0 hold, 19 setup, 1 electrical, 0 clock pins, 23 branch drivers; hold buffer 19.7 ps
   ECO check func TT: 0 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps
   ECO check shift FF: 0 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check shift SS: 7 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 19.7 ps
   ECO check shift TT: 3 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps
   ECO: 19 setup endpoints, 7 hold endpoints, 8 electrical pins, 0 clock pins
   ECO: 78 cells on missing setup paths swapped to SLVT
   ECO: 25 drivers sized
   ECO: 9 hold buffers on 7 endpoints

The setup misses at SS (worst -10.3 ps) all run from
``u_phase_acc.frac_q[9]``, which the schedule clocks 60 ps early, through
the same repeaters (``place5802``, then ``place5756``/``place5745`` or
``place5776``/``place5757``) to the window register ``u_window.window_q``
(bits 104 to 177). No hold buffer lies on these paths. The route's
extraction read +21.0 ps before the schedule ECO, the shift-mode hold
repair and the finishing stage; which of their changes moved this path
was not traced.

The ECO stage routed its 112 new or resized cells and the nets on lane
pins clean (the violation count held at 6 for two passes, then fell to 0),
with no DRT-1231.

4. Sign-off
===========

``signoff run signoff/gahnite_rrc.toml`` on the final layout:

.. code-block:: text

   OPEN  clocks       12 of 13 items passed, 1314 s
           fail port_skew/func/SS/clk_core: 0.050141 ns (at most 0.05), smp_data[11]$_SDFFCE_PN0P_/CLK at 0.5645, mean 0.5144; 1 of 260 port registers over [open: ...]
   figures: ... power_mw=184.56 period_ns=1 setup_slack_ns=0.022881 hold_slack_ns=0.005549 timed_endpoints=22048 ...
   SIGNOFF OPEN gahnite_rrc (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Every other group passed: slack (setup +22.9 ps, hold +5.5 ps, both modes,
every corner), electrical, LVS, DRC, IR, routing, gate-level simulation,
structure and equivalence. The chain-end rule closed the miss of runs
T14 and T14b: ``u_phase_acc.frac_q[10]`` no longer ends a chain, and no
register lies more than 50 ps before the mean. The one register over is
now on the late side, ``smp_data[11]``, 0.14 ps over the limit; it hangs
on ``sample_out_leaf2``, a BUFx24 that the ECO's leaf sizing cannot make
larger. The ECO had made sixteen other leaves of the output registers
smaller (BUFx4) to bring them later, towards the schedule's mean.

5. The project's checks
=======================

Run by the same make on the final layout:

- scan shift (20 chains, 20,365 flops), cell use (hold buffers 5.90% of
  cell area, 2,840 cells; SLVT 0.45%, 115 of 25,335), clock (insertion
  564.5 ps at ``smp_data[11]``; clk_core skew 76.9 ps, clk_sym 8.1 ps),
  floorplan figures (utilization 51.2%, widest channel 10.824 um), each
  with its bad case failing: pass.
- flat timing: func SS setup +22.9 ps and func FF hold +7.3 ps pass;
  shift mode fails, at SS on ``u_lane_4/coef_r[1]/SI`` (-6.6 ps, from
  ``scan_in[8]`` through the hold buffer ``hold_eco_6`` and the lane's
  input buffer) and at FF on ``u_lane_0/coef_r[118]/SI`` (-3.7 ps). The
  top's own ECO check read the lanes' scan inputs at +5.5 ps or more by the
  lane's timing view (``u_lane_4/scan_in[1]``, shift SS), so the view
  reads these paths about 12 ps better than the lane's own netlist and
  parasitics do.
- skew schedule (``runs/top_t16_skew_schedule.txt``): fails on two groups.
  The lanes spread from -19.9 to +7.5 ps: the ECO check, which read the
  outer lanes (0, 3, 4, 7) 6 to 7 ps late, sized their root gates to
  ICGx3, and the table reads them 4.3 to 7.5 ps late and the inner lanes
  (1, 2, 5, 6) 13.0 to 19.9 ps early. The inner lanes' root gates are
  ICGx2, the smallest size that the check tries, and the check had no
  other move for an early lane, so it listed nothing for them. A probe on
  the final layout (not a recorded run) read the same four lanes 13.1 to
  20.0 ps early in the check's own terms, and trying their delay buffers
  one and two drives smaller (BUFx4 to BUFx3 and BUFx2) moved none of them
  by 2 ps: an early lane needs another delay buffer, which the ECO does
  not yet insert. The accumulator is at -46.5 ps against -60 (its latest
  pin 15.4 ps off).
- idle ratio: not run to its end; make stopped at the failing flat timing.

6. Outcome
==========

Setup and hold now pass at sign-off on a route rebuilt with the chain-end
rule, the port skew miss of runs T12 to T14b at the accumulator is gone,
and the routing and finishing stages ran without a manual step. The top
stays SIGNOFF OPEN, 0.14 ps over the port skew limit at an output
register, and two of the project's checks fail (flat timing in shift mode,
the skew schedule's lanes and accumulator). Run T14b remains the release's
run. Commit f50ceaf adds two ECO check rules for the next run from this
finishing stage: the leaf of an output register more than 38 ps after its
mean goes one threshold voltage faster (on this layout it lists
``sample_out_leaf0`` to ``sample_out_leaf3``, BUFx24, RVT to LVT), and the lanes' scan inputs are held to 24 ps in shift mode
(eight of them, one buffer each, on this layout).

The final layout's picture is ``runs/top_t16_layout.png`` (M2, M4, M6
and M7, as for the release's picture).

A run of the ECO stage again from this finishing stage with commit
f50ceaf was started in the same session. Its checks listed the same four
leaves on the finishing stage's layout and twelve hold endpoints at the
lanes' scan inputs in shift mode at SS, but its detailed route had not
ended when the session's work was landed, so it has no result here.
