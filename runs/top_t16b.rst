==================================================
Run T16b: the ECO stage again with commit f50ceaf
==================================================

Run T16b runs the top's ECO checks and ECO stage again, in the release
checkout at commit f50ceaf over run T16's finishing stage (record "Run
T16"). Every stage up to the finishing stage is run T16's: the commit
changes only ``flow/top/eco_check.tcl``, so make ran nothing before the
checks. The sign-off and the project's scripts ran at commit b896267, which
adds records only. Threads are pinned at 8 for the top.

1. The checks' two new rules
============================

Output registers' leaves
   A register of ``clk_core`` on an output port's path more than 38 ps
   after those registers' mean has its leaf listed one threshold voltage
   faster. On run T16's finishing stage the check listed
   ``sample_out_leaf0`` to ``sample_out_leaf3``, BUFx24 at RVT, to LVT,
   41.7 to 47.2 ps after the mean.

Lanes' scan inputs
   In shift mode a lane's scan input is held to 24 ps (8 ps elsewhere).
   The check listed twelve of them at SS, one to three buffers each.

The six check sessions:

.. code-block:: text

   ECO check func FF: 0 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check func SS: 0 hold, 19 setup, 1 electrical, 0 clock pins, 27 branch drivers; hold buffer 19.7 ps
   ECO check func TT: 0 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps
   ECO check shift FF: 3 hold, 0 setup, 7 electrical, 0 clock pins, 0 branch drivers; hold buffer 10.6 ps
   ECO check shift SS: 12 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 19.7 ps
   ECO check shift TT: 6 hold, 0 setup, 1 electrical, 0 clock pins, 0 branch drivers; hold buffer 14.0 ps

2. ECO stage
============

.. code-block:: text

   ECO: 19 setup endpoints, 12 hold endpoints, 8 electrical pins, 0 clock pins
   ECO: 78 cells on missing setup paths swapped to SLVT
   ECO: 29 drivers sized
   ECO: 20 hold buffers on 12 endpoints
   Detailed route after the ECO: 0 violations
   Stage 7_final: worst slack max 194.1;worst slack min 15.0;tns max 0.0;Design area 47156 um^2 51% utilization.

The stage ran once. Its detailed route, over the 296 changed nets and the
1,691 nets on lane pins, took 64 minutes, from 6,504 violations after the
first iteration to none after the ninth; the seventh, which left 12, ran
for 30 minutes with its CPU time equal to its elapsed time.

3. Sign-off
===========

``signoff run`` on the final layout: SIGNOFF FAIL, 27 groups pass; slack
and clocks fail.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail hold/shift/SS: -0.0003 ns (at least 0), scan_in[14] to u_lane_7/scan_in[0]; 1 of 10771 endpoints miss
   FAIL  clocks       13 of 14 items passed
         fail pending/port_skew/func/*/clk_core: nothing fails under the pending row gahnite_rrc:clocks:port_skew/func/*/clk_core: remove the row

The port skew passes at every corner: ``clk_core`` 41.7 ps at SS at
``smp_data[11]`` (run T16: 50.1 ps), 29.3 ps at TT, 27.8 ps at FF; the
clock group fails only because the pending row for it is no longer
needed. Setup is +22.7 ps at SS (``u_phase_acc.step_q[3]`` to
``u_window.window_q[93]``); hold is +15.0 ps at FF in both modes,
+16.3 ps at TT in shift mode and +26.6 ps at SS in func mode, and misses
by 0.3 ps at SS in shift mode at one lane scan input.

The miss, read again with the flow's shift-mode SDC on the final layout
and on the finishing stage's layout before the ECO:

.. code-block:: text

   before the ECO (finishing stage)
   671.7 v input8603/Y (BUFx12f_ASAP7_75t_SL)
   726.8 v u_lane_7/scan_in[0] (rrc_lane)           wire 55.0 ps, slew 184.1 ps
   slack 10.2 ps
   after the ECO (final)
   673.2 v input8603/Y (BUFx12f_ASAP7_75t_SL)
   713.8 v hold_eco_15/Y (BUFx2_ASAP7_75t_L)         40.6 ps, slew 13.1 ps
   714.0 v u_lane_7/scan_in[0] (rrc_lane)
   slack -0.3 ps

The check listed one buffer for 13.8 ps at 19.7 ps a buffer. The buffer
went in at the lane's pin, so the 55.0 ps of the wire from the input
buffer into the pin, at 184 ps of slew, came off the path, and the
buffer's 40.6 ps replaced it. The check's count did not allow for that.

4. Project checks on the final layout
=====================================

- scan: pass, 20 chains.
- cell use: hold buffers 5.92% of cell area (2,851 cells), SLVT 0.45%.
- clock figures: insertion 559.0 ps, ``clk_core`` skew 71.7 ps.
- floorplan figures: pass (utilization 51.2%, widest channel 10.8 um).
- flat timing: func mode passes at SS and FF (hold +8.9 and +9.0 ps);
  shift mode fails, -17.7 ps at SS at ``u_lane_7/coef_r[1]/SI`` behind
  ``u_lane_7/scan_in[0]`` (the lane's view read -0.3 ps) and -5.7 ps at
  FF at ``u_lane_3/coef_r[118]/SI``.
- skew schedule (``runs/top_t16b_skew_schedule.txt``): fails as in run T16
  (lanes group: lanes 1, 2, 5 and 6 up to 19.8 ps early; accumulator's
  latest pin 15.1 ps off), since the ECO does not move the lanes or the
  accumulator.
- idle ratio: pass, 6.60% (idle 7.311 mW over 110.695 mW of standard-cell
  power in the workload, flat final netlists). Its simulation was stopped
  once when the next run was started and was run again to its end.

5. Outcome
==========

The output registers' leaves at LVT close the port skew, the last open
item of sign-off's clock group since run T12. Run T16b is not signed off:
one lane scan input misses shift-mode hold by 0.3 ps at SS, and flat
timing misses at two lane scan inputs by up to 17.7 ps. Two changes follow
for the next run (commits 47346b8 and 39a5e2d):

- the schedule ECO after routing gives an early lane a delay buffer in
  front of its root gate, and every early branch's delay buffer the master
  that brings it nearest its target;
- the ECO check times the lanes' scan inputs on their own, takes the wire
  into the lane's pin off their slack, and holds them to 32 ps more than
  other endpoints in shift mode.

The pending row for the port skew is removed, as sign-off asks.
