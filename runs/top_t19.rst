=====================================================
Run T19: release 1.2's clean run, not signed off
=====================================================

Run T19 was meant as release 1.2's own ``make -k -j2 THREADS=8 signoff``
from a clean checkout with an empty build folder (``build/`` a link to an
empty cache folder), on this machine. It started at commit fd4d459 and was
stopped twice, each time in one stage of the top, for a fault of that
stage's script; the script was mended, and make went on in the same folder
at the mended commit (401de97, then fd3f63e), so that only the stages whose
inputs had changed in content ran again. A second clean checkout of
401de97 with an empty build folder rebuilt every stage up to the top's
clock tree byte-identical to this run's (the lane's GDS and SPEF apart
from their dates). The top's sign-off of the final layout gave SIGNOFF
FAIL (section 3), so release 1.2 is not made, and release 1.1 stays the
signed-off release. Threads are pinned in the scripts (4 for the lane, 8
for the top), and make ran two jobs at a time.

Run T19 differs from run T18 in three flow files:

Transition limit on every pin of the top (commit fd4d459)
   A lane view carries no transition limit at its pins, so neither the
   top's repair nor sign-off saw the slew that a top net brings to the
   lane cells behind a pin. Flat timing of run T18's layout read 28 pins
   over the kit's 320 ps at SS, the worst ``u_lane_3/hold1585/A`` at
   417.8 ps behind ``lane_rst_n``, and 17 at FF. The top's SDC of both
   modes now sets the kit's limit on the design (``set_max_transition
   320``), and the project's flat timing check fails on any pin over its
   slew, capacitance or fanout limit (bad case
   ``flat_timing_slew_limit``). On the placed database the largest edge
   at a lane pin fell from 412.6 to 185.8 ps on ``win_data``, from 458.3
   to 159.5 ps on ``lane_rst_n`` and from 314.5 to 159.5 ps on
   ``in_valid`` (SS, placement parasitics, against run T18's placement),
   and placement's setup read +25.0 ps, against +23.6 ps.

Parasitics estimated again after the route stage's buffer sizing (commit 401de97)
   The route stage's repair rounds size weak buffers by swapping their
   masters in the database. In the first run of commit fd4d459 the second
   round sized one buffer under the parasitics of a global route made after
   legalisation, and ``repair_timing`` stopped:

   .. code-block:: text

      Global route round 1: worst setup -11.1 ps
      Weak buffers on near-critical paths: 1 sized to BUFx6f (place7701 110.4)
      [ERROR EST-0104] inconsistent parasitics state

   Run T18's second and third rounds had sized nothing. The parasitics are
   now estimated again after any sizing. In the resumed run the first
   round sized 24 buffers and read -0.3 ps on its global route, the
   second sized none and read +4.3 ps, and the stage went on to detailed
   routing (run T18: -28.9 ps after three rounds). A sizing in a later
   round, the case that stopped, did not come up again, so the mend is
   seen only after the first round's sizing.

Split of a net whose loads stay over the slew limit (commit fd3f63e)
   With the limit on every pin, the ECO checks of the finishing database
   listed 13 to 26 pins over it (or over the 310 ps to which the checks
   hold standard cells) in each mode and corner, 28 pins in all, against
   one in run T18. Among them were ``place6288/A`` at 347.9 ps at SS,
   ``u_lane_7/scan_in[1]`` at 320.6 ps, and OA222 inputs on net7506, which
   a BUFx10 drives to 64 loads: 331.9 ps at FF and
   314.1 ps at SS. The ECO stage could only size the driver, and on the same
   extracted wires a BUFx24 in its place still read 323.8 ps at FF, since
   the wire's own delay binds. The ECO stage now also splits a net with
   listed loads and eight loads or more, giving the half of its loads
   farthest from its driver a BUFx12f at their centre. On the finishing
   database it splits net7506 alone, 32 of its 64 loads.

1. Commits and time
===================

.. list-table:: Run T19
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Commit
     - Outcome
   * - ``make -k -j2 THREADS=8 signoff``, 04:17:55
     - fd4d459
     - lane rebuilt (netlist, views and database byte-identical to run
       L5's) and signed off (04:45); top synthesis, floorplan and power grid
       byte-identical to run T18's; placement (04:49), clock tree (04:56);
       route stage from 05:02, stopped at 05:07 on EST-0104
   * - the same command in the same folder, 05:24:55
     - 401de97
     - route stage 05:28 to 06:23 (detailed route 46.9 min, 8 passes, last
       0 violations, peak 22.7 GB); schedule ECO, shift-mode hold, finishing
       stage 06:30 to 07:12 (detailed route 39.1 min, 9 passes); six ECO
       checks; ECO stage started 07:14 and was stopped at 07:19 by hand
       when its checks listed net7506, which sizing could not mend
   * - the same command in the same folder, 07:20:45
     - fd3f63e
     - ECO stage 07:25 to 08:41 (net7506 split; 96 cells new or resized,
       124 nets and 1,934 lane-pin nets routed again; detailed route 65.3
       min in 8 passes, 5,254, 796, 415, 70, 19, 9, 9, 0 violations; peak
       23.2 GB); top sign-off from 08:41, SIGNOFF FAIL at 09:26
   * - ``signoff run signoff/rrc_lane.toml --release``, 08:00
     - fd3f63e
     - SIGNOFF PASS (also at fd4d459 and 401de97, with the same lane)

2. Results
==========

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt
   fail slew/func/SS: 2 pins over; worst place6288/A 0.4304 ns (at most 0.32), place6287/A 0.3295 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.070671 ns (at most 0.05), smp_data[118]$_SDFFCE_PN0P_/CLK at 0.5754, mean 0.5048; 49 of 259 port registers over
   fail slew/func/TT: 68.368 ps (at most 60), u_window.window_delay_q[54]$_DFFE_PP_/CLK; 17 of 3203 pins over
   fail wire_length_um: 3.865e+05, recorded as 3.9447e+05 (within 7.89e+03)

Slack, mutants (with mutant 14 the survivor), the fault
``root_gate_test_enable``, DRC, LVS, routing and IR drop passed. Where the
lanes' pins stood in the final layout (SS, own measurement with the lane
views): at most 216.9 ps on ``win_data``, 275.1 ps on ``win_offset``,
166.8 ps on ``in_valid`` and 178.0 ps on ``lane_rst_n`` (run T18: up to
417.3 ps). The project's scripts after the sign-off had not all ended when
this record was first written; ``signoff run --release`` of the top and
``make handoff`` were not run to an end. The wire-length miss is the
record's: ``runs/signoff.csv`` still holds release 1.1's figures, which a
release run renews with ``--record``.

3. Causes of the misses
=======================

Read from run T19's databases of the clock stage (placement estimate, clock
wires on M6 as the clock stage tunes them), of the finishing stage and of
the final layout (each with its own extraction), at SS with the derates
off, and compared with run T18's databases and with the clock arrivals
that sign-off wrote for both runs. The figures are this project's own
measurement and differ from sign-off's by its derates.

Port skew of ``clk_core``
   The output registers' branch (``sample_out``) ends in two subtrees. Its
   last trunk buffer ``sample_out_stage2`` stands at x = 385.6 um and
   drives both the east subtree (leaves 5 to 19, at x = 422 to 427 um) and,
   119 um back to the west, two delay buffers (``sample_out_pad103`` and
   ``sample_out_pad101``) in front of the west subtree (leaves 0 to 4,
   x = 247 to 300 um). On the clock stage's estimate the wire to
   ``sample_out_pad103/A`` took 15.7 ps with a 58.7 ps edge, and the pad
   38.1 ps; routed on M2 to M7 (39.3 fF against 28.8 fF estimated) it takes
   49.9 ps with a 160.2 ps edge, and the pad 57.4 ps. The west leaves'
   registers therefore come at 576.9 to 589.3 ps in the final layout
   (516.8 to 527.2 ps on the clock stage's estimate), and the east ones at
   516.5 to 524.3 ps. Run T18's branch has the same shape (west leaves at
   561.2 to 568.2 ps, east ones at 509.2 to 525.0 ps), with less excess.
   Against run T18, the rest of the tree also came out earlier in the
   final layout (sign-off's mean arrival at SS: window registers -23.2 ps,
   ``lane_window`` -37.8 ps, ``lane_phase`` -31.8 ps), which lowers the
   mean of the port registers that sign-off judges the latest one against.
   The ECO check's rule for a late leaf (one threshold voltage faster) took
   the west leaves from RVT to LVT, a few ps.

Clock-pin slew
   The 17 pins over 60 ps at TT are sinks of one leaf net of the register
   tree, ``clknet_leaf_60_core_tree_hub_net``: 40 registers of the window
   delay line, driven from (242.4, 128.0) um, its wire on M2 and M3. Its
   worst sink read 57.1 ps at SS on the clock stage's estimate (run T18:
   35.5 ps), 69.8 ps in the finishing stage, and 75.7 ps in the final
   layout, after the ECO had sized its driver from BUFx16f to BUFx24 and
   routed the net again (wire 20.5 fF, then 22.2 fF). The edge is bound by
   the wire, which a larger driver does not shorten.

``place6288/A``
   Net ``net6289`` runs from its driver ``place6289`` at (162.8, 131.5) um
   to ``place6287/A`` at (240.5, 127.7), ``place6288/A`` at (305.9, 125.8)
   and ``u_coef_bank_1.u_ram/wd_in[48]`` at (224.4, 38.0): three loads on
   about 230 um of wire. In the finishing stage it had 41.0 fF of wire and
   347.9 ps at the far load; the ECO sized the driver from BUFx6f to
   BUFx12f, and the rerouted net has 51.6 fF and 430.4 ps there. The far
   end's edge is bound by the wire's resistance, which sizing the driver
   does not touch; the net needs a repeater. The ECO's net split
   (commit fd3f63e) takes only nets of 8 loads or more.

What follows from these causes, and is not done in run T19: a repeater
on a listed net whose far loads lie beyond the reach of its driver, a
second driver for a clock leaf whose sinks stay over the clock-pin
limit, and, for the output registers' branch, the west subtree fed from
the trunk before it turns east, or its delay buffers taken out once the
routed arrivals are known.
