================================================
Run T14b: run T14's finished route, ECO again
================================================

Run T14b takes run T14's database from the finishing stage (record "Run
T14", section 2) and runs the top's ECO checks and ECO stage again with the
stage scripts of commit 8f29f7b, then the sign-off and the project's
scripts. Everything before the ECO checks is run T14's: a copy of the
release build folder, in a checkout of commit 8f29f7b, where make found
the content of every earlier stage's inputs unchanged and ran the lane's
sign-off and checks, the six ECO check sessions and the ECO stage, with
``make -j2 THREADS=8 signoff``.

1. The changes
==============

Against run T14's ECO stage (commit 0e263bd) the ECO has:

- hold buffers at an output port placed in front of the port's own net
  (commit 94c22d2), against the loop that run T14's ECO left at
  ``s_axis_tready`` and ``scan_out[16]``;
- standard-cell pins listed from 310 ps of slew, 10 ps under the limit,
  and a listed pin's driver, when it is neither a buffer nor an inverter,
  taken one threshold voltage faster; each driver changed once (commit
  d1d31fb), against ``place7788/A`` at 320.1 ps;
- the delay buffers of a lane still late after its root gate's sizing
  tried at LVT and SLVT (commit 4b33d17), against the lanes of the trunk's
  outer columns, up to 15.8 ps late in run T14's schedule table.

The scan chain ends of commit 4b33d17 were taken out again (commit
8f29f7b, record "Run T15"), so the placement is run T14's and
``u_phase_acc.frac_q[10]`` still ends the chain of ``scan_out[19]``.

2. ECO
======

.. code-block:: text

   ECO check func FF: 0 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 11.0 ps
   ECO check func SS: 2 hold, 1 setup, 13 electrical, 0 clock pins, 26 branch drivers; hold buffer 20.8 ps
   ECO check func TT: 0 hold, 0 setup, 0 electrical, 3 clock pins, 0 branch drivers; hold buffer 14.6 ps
   ECO check shift FF: 5 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 11.0 ps
   ECO check shift SS: 7 hold, 0 setup, 13 electrical, 0 clock pins, 0 branch drivers; hold buffer 20.8 ps
   ECO check shift TT: 4 hold, 0 setup, 0 electrical, 3 clock pins, 0 branch drivers; hold buffer 14.6 ps
   ECO: 1 setup endpoints, 9 hold endpoints, 13 electrical pins, 3 clock pins
   ECO: 13 cells on missing setup paths swapped to SLVT
   ECO: 29 drivers sized
   ECO: 18 hold buffers on 9 endpoints

The schedule check at SS listed the four late lanes with their delay
buffers at LVT, each with its root gate at ICGx3 (lane 3 from 19.6 ps late
to 2.3 ps late on the trial, lane 7 the same, lane 0 from 12.8 ps late to
4.9 ps early, lane 4 from 13.6 ps late to 4.3 ps early), the FIFO read
clocks' last stage at BUFx5 and six leaves of the accumulator and the
output registers, as in run T14.

The first run of the stage stopped at pin access after 10 minutes, on the
pin that stopped run T14's first ECO route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.bank_mask_q\[1\]$_DFFE_PP_/SE does not have access point
   FLOW ERROR: DRT-1231 at 1 pin(s), listed in build/gahnite_rrc/eco/access_pins.txt for the next run

make ran the stage a second time, which routed the five nets on that
instance again from new global routes.

.. code-block:: text

   ECO: 5 nets on 1 pin(s) without access in an earlier run are routed again
   ECO: 60 cells new or resized, 113 nets routed again
   Detailed route after the ECO: 0 violations
   Stage 7_final: worst slack max 205.6;worst slack min 13.2;tns max 0.0;Design area 47151 um^2 51% utilization.
   Hold buffers 2778, 202.5 um2, 5.78% of cell area
   SLVT cells 53 of 25267, 0.2%

The second run's detailed route ended clean after 43 minutes (the stage
ran from 23:13 to 00:07, both runs).

3. Sign-off
===========

make went on to the top's full sign-off (``signoff run -j 8
signoff/gahnite_rrc.toml``), which gave ``SIGNOFF FAIL gahnite_rrc (not
signed off): 27 passed; failed: clocks, record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 34 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 806 s
   PASS  slack        42 of 42 items passed, 807 s
   FAIL  clocks       11 of 13 items passed, 1128 s
           fail port_skew/func/SS/clk_core: 0.063077 ns (at most 0.05), u_phase_acc.frac_q[10]$_DFFE_PP_/CLK at 0.4421, mean 0.5051; 1 of 260 port registers over
           fail port_skew/func/TT/clk_core: 0.051553 ns (at most 0.05), u_phase_acc.frac_q[10]$_DFFE_PP_/CLK at 0.3236, mean 0.3752; 1 of 260 port registers over
   PASS  drc          3 of 3 items passed, 1674 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.023137, recorded as -9.6e-05 (within 0.02)

What the run shows:

- The ECO's port loop is gone: structure, equivalence and RTL pass, and
  so does the project's scan shift simulation (20 chains, 20,365 flops).
  The output hold of ``s_axis_tready`` in shift mode at FF, -20.3 ps
  before the ECO, is now the worst hold of the block at +7.7 ps.
- Electrical passes; the worst slew at SS is 312.5 ps at ``_21257_/A1``
  (``place7788/A``, 320.1 ps in run T14, no longer the worst).
- Slack passes in both modes at every corner: setup +23.1 ps at SS
  (``u_phase_acc.frac_q[9]`` to ``u_window.window_q[104]``, as in run
  T14), hold +7.7 ps (output hold of ``s_axis_tready``, shift mode, FF).
- The clock group fails on the port skew at ``u_phase_acc.frac_q[10]``
  alone, the miss of run T14 (the placement is run T14's).
- The record group fails because setup moved by more than 20 ps from the
  figure recorded for run T13. ``signoff run signoff/gahnite_rrc.toml
  --record --only slack`` wrote run T14b's setup, hold and period to
  ``runs/signoff.csv`` (commit e202342).

The project's flat timing (both levels' final layouts and extractions),
run by the same make, passes in all four sessions:

.. code-block:: text

   FIGURE func_SS_setup_all_ps 23.1 (u_window.window_q[104]$_DFFE_PP_/D)
   FIGURE func_FF_hold_all_ps 2.2 (smp_valid$_SDFF_PN0_/D)
   FIGURE shift_SS_hold_all_ps 3.5 (u_lane_5/coef_r[118]$_DFF_P_/SI)
   FIGURE shift_FF_hold_all_ps 0.3 (u_gearbox.read_pointer_q[2]$_SDFF_PN0_/SI)
   PASS flat_timing func_FF
   PASS flat_timing func_SS
   PASS flat_timing shift_FF
   PASS flat_timing shift_SS

The project's clock, cell-use and floorplan scripts on the final layout:

.. code-block:: text

   PASS hold_buffers: 5.78% of standard-cell area (2778 cells, 202.5 of 3504.4 um2), limit 10%
   PASS slvt_cells: 0.21% of standard cells (53 of 25267), limit 35%
   PASS insertion_delay: 554.4 ps at smp_data[7]$_SDFFCE_PN0P_/CLK, limit 600 ps
   PASS skew clk_core: 74.4 ps, 480.1 ps at core_rst_n$_DFF_PN0_/CLK to 554.4 ps at smp_data[7]$_SDFFCE_PN0P_/CLK (3029 sinks, 134 offset), limit 100 ps
   PASS skew clk_sym: 6.7 ps, 270.5 ps at u_axis_fifo.read_gray_at_sym[0]$_SDFF_PP0_/CLK to 277.2 ps at u_axis_fifo.publish_gray[6]$_SDFFE_PP0P_/CLK (59 sinks, 0 offset), limit 100 ps
   PASS utilization: 51.2% of the core, target 52% +/- 3 points
   PASS channels: widest 10.824 um, u_lane_7 south to u_lane_3 (22 channels of 8 partitions), limit 12 um

The skew schedule table, written by ``make handoff`` from the final
layout (``runs/top_t14b_skew_schedule.txt``), has every group within 15 ps
of its offset at SS; the lanes now span -11.0 to -1.6 ps (run T14: -10.7
to +15.8 ps), and the output registers -12.5 to +44.5 ps. The idle ratio
is 6.63% (7.34 over 110.70 mW of standard-cell power).

4. Sign-off after the record
============================

With the figures recorded and the port skew's row in ``signoff/pending``
keyed as sign-off matches it (``gahnite_rrc:clocks:port_skew/func/*/clk_core``;
the earlier rows had bare check names, which sign-off reads as the
project's own, so runs T13 and T14 ended FAIL and not OPEN), the top's
sign-off at commit e202342 gave:

.. code-block:: text

   SIGNOFF OPEN gahnite_rrc (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

and with the release bars (``--release``), under which an open item
fails:

.. code-block:: text

   SIGNOFF FAIL gahnite_rrc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The worst path of each mode and check is in
``runs/gahnite_rrc_paths.txt``, and the layout in
``runs/gahnite_rrc_layout.png``.

5. What is left
===============

The port skew at ``u_phase_acc.frac_q[10]`` needs the chain-end rule of
run T15 back in the placement stage, and with it, before the next whole
route: the coefficient address repeaters (``place6020`` to ``place6022``,
BUFx2) sized in the routing stage as the data buses' are, and the
finishing stage run again with a pin that DRT-1231 names, as the ECO stage
is. ``u_parser.bank_mask_q[1]`` sits in the spine at (239.2, 125.0) among
the lane buses' repeaters (eleven BUFx6f and BUFx16f cells within 2 um),
and its scan-enable pin stopped three detailed routes that kept its nets'
wires (the first ECO routes of runs T14 and T14b, and run T15's finishing
route); every route that took those wires out first got past pin access,
and so did run T14's finishing route.
