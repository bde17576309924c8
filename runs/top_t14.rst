============================================================
Run T14: the top from its clock stage, from a clean checkout
============================================================

Run T14 is the whole flow of both levels from a clean checkout of commit
c407f91 with an empty build folder: ``make -j2 THREADS=8 signoff``. It is
the first routed run of the top with the shared stage procedures, the
spine trunk with one buffer a lane column, a tree of mid drivers for the
output registers' clock, and the ECO checks' wider setup window. Threads
are pinned in the scripts (4 for the lane, 8 for the top).

1. The changes
==============

Run T13 missed two figures at sign-off (record "Run T13", section 4):
setup at SS by 0.1 ps at one endpoint, and the port skew of ``clk_core``
at the output registers, 53.6 ps against 50 ps.

Clock stage
-----------

The output registers' leaf drivers hung on the last stage's net, which
spanned the east strip and the registers along the spine, 90 um apart.
Their routed arrivals spread from -7.0 to +52.8 ps around the mean (run
T13's schedule table). Three trials of the clock stage on the top's
placement (byte-identical to the one that this run rebuilt) led to the
committed stage. Arrivals are at SS on the stage's own estimate (clock
wires on M6, no derates).

.. table:: Clock stage trials for the output registers

   ============================================= ================== ============= ========================================
   Trial                                         Leaves' arrivals   Group         Outcome
   ============================================= ================== ============= ========================================
   mid drivers, halves by count; each leaf       480.1 to 520.8 ps  +5.8 ps early halves mixed the spine and the strip; the
   sized with all leaves swapped at once                                          leaves' trial was misled by their
                                                                                  siblings' load on the shared driver
   halves at the middle of the extent; early     540.0 to 555.5 ps  15.1 ps late  9 delay buffers; a BUFx2 of 32 ps at
   subtrees slowed until siblings are within                                      the head overshot; clk_core mean
   10 ps                                                                          532.4 ps (500.7 before)
   as above; a head delay buffer that leaves a   .                  24.0 ps early rejected: coefficient banks up to
   branch late by over 5 ps comes out, every                                      11.7 ps late, mean 538.2 ps
   branch
   as above, that rule for clustered branches    BUFx6f leaves      14.9 ps early committed; every other group as in the
   only; their leaves tried at one size                                           second trial
   ============================================= ================== ============= ========================================

ECO checks
----------

The checks list setup endpoints within 10 ps (3 ps before: run T13's miss
read +0.8 ps before the ECO and was not listed), and every buffer or
inverter of drive 3 or less with more than 100 ps of output slew on such a
path is sized to drive 6 (buffers) or 4 (inverters). A trial of the ECO
with these checks on run T13's finished route listed 23 setup endpoints
and the two repeaters of run T13's miss (``place6022`` at 175.7 ps,
``place6021`` at 147.5 ps), swapped 103 cells to SLVT, sized 26 drivers
and routed clean; the trial's own folder had no report directory, so it
stopped at the report after routing and gave no slack figure.

2. Lane and top through the finishing stage
===========================================

The lane, rebuilt in the clean checkout, came out byte-identical to run
L5 (final DEF and netlist, LEF, and the SS, TT and FF Liberty views), and
its sign-off gave SIGNOFF PASS again. The top's synthesis, floorplan and
placement were byte-identical to those of the project's working build, and
so was the clock stage's database to the last trial of section 1.

.. code-block:: text

   Stage 5_cts: worst slack max 19.7;worst slack min -114.8;tns max 0.0;Design area 46871 um^2 51% utilization.
   Stage 6_1_global_route: worst slack max 5.0;worst slack min -131.8;tns max 0.0;Design area 46953 um^2 51% utilization.
   Total         10953015        680435            6.21%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:13:37, elapsed time = 00:42:22, memory = 19444.55 (MB), peak = 22523.27 (MB)

Global routing had no overflow, and the first detailed route ended clean
in 42 minutes, with no repair session. The schedule ECO on the extracted
wires read the groups against their targets (positive when early):

.. code-block:: text

   Setup on extracted parasitics at SS: worst 5.9 ps
   Schedule, routed: clk_core mean 534.3 ps, clk_sym mean 290.1 ps (estimated)
     coef_banks_u_coef_bank_3_u_ram             -18.8 ps to its target
     coef_banks_u_coef_bank_7_u_ram             -23.9 ps to its target
     beam_table_u_beam_table_u_ram              -22.0 ps to its target
     accumulator                                +15.6 ps to its target
     sample_out                                  -5.2 ps to its target
     lanes_u_lane_0                             -12.0 ps to its target
     lanes_u_lane_4                             -12.7 ps to its target
     fifo_read                                  -33.4 ps to its target
   Schedule ECO: 3 delay buffers out, 0 in, 0 cells new or resized, 7 nets to route

Taking out three delay buffers brought bank 3 to +9.9, bank 7 to +5.4 and
the beam table to +6.8 ps. The FIFO read clocks had no delay buffer to
take out: their last stage is a BUFx3 that the clock stage's size trial
chose on the estimate (2.5 ps late there), and on the routed wires it
took 137 ps at SS to drive the two RAM clock pins in the west strip. The
output registers moved from 14.9 ps early on the estimate to 5.2 ps late.

Shift-mode hold was repaired at FF (-62.8 ps, 199 buffers) and then at
SS (-33.4 ps, 69 buffers), and func-mode hold at FF in the finishing
stage (-55.0 ps, 2,269 buffers), whose detailed route ended clean.

.. code-block:: text

   Stage 7_2_finish: worst slack max 204.3;worst slack min 13.0;tns max 0.0;Design area 47154 um^2 51% utilization.

3. ECO
======

The six check sessions on the finished route found:

.. code-block:: text

   ECO check func FF: 0 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 11.0 ps
   ECO check func SS: 2 hold, 1 setup, 0 electrical, 0 clock pins, 18 branch drivers; hold buffer 20.8 ps
   ECO check func TT: 0 hold, 0 setup, 0 electrical, 3 clock pins, 0 branch drivers; hold buffer 14.6 ps
   ECO check shift FF: 5 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 11.0 ps
   ECO check shift SS: 7 hold, 0 setup, 0 electrical, 0 clock pins, 0 branch drivers; hold buffer 20.8 ps
   ECO check shift TT: 4 hold, 0 setup, 0 electrical, 3 clock pins, 0 branch drivers; hold buffer 14.6 ps
   resize  u_root_gate_3.u_icg  ICGx3_ASAP7_75t_R  -19.62  -17.52
   resize  u_root_gate_7.u_icg  ICGx3_ASAP7_75t_R  -19.56  -17.52
   resize  fifo_read_stage3     BUFx5_ASAP7_75t_R  -32.92    6.04
   resize  accumulator_leaf0    BUFx4_ASAP7_75t_R   16.81    6.28
   resize  sample_out_leaf13    BUFx4_ASAP7_75t_R   15.14    8.66

The worst hold misses were at the lanes' scan inputs in shift mode at SS
(``u_lane_3/scan_in[0]`` -38.3 ps, ``u_lane_7`` -35.7 ps), on the two lanes
whose root gates came latest off the trunk, and ``s_axis_tready`` in shift
mode at FF (-20.3 ps). The one setup endpoint within 10 ps was
``beat_data[31]`` at +6.0 ps.

The ECO's first detailed route stopped at pin access:

.. code-block:: text

   ECO: 13 cells on missing setup paths swapped to SLVT
   ECO: 19 drivers sized
   ECO: 18 hold buffers on 9 endpoints
   ECO: 50 cells new or resized, 95 nets routed again
   ECO: 1697 nets on lane pins routed again
   [ERROR DRT-1231] Pin u_parser.bank_mask_q\[1\]$_DFFE_PP_/SE does not have access point

``make`` stopped there. The first fix (commit 17537f8) caught the error
in the session, took out the wires of the five signal nets on that
instance and ran the detailed route again in the same session. It passed
pin access, but its route began at 10,406 violations and stayed at 4,709
from the fourth iteration to the 64th (shorts, end-of-line keep-outs and
spacing all over the die, against VSS and VDD too), so the second route in
one session is not usable. The second fix (commit 0e263bd) writes the pins
that DRT-1231 names to ``eco/access_pins.txt`` and stops the stage, and
make runs the stage again, up to three times; each later run routes the
nets on those pins' instances again from new global routes. The checkout
was moved to that commit, whose change touches only the ECO stage and
its make rule, and the stage was run once by its ``top-eco-run`` target
with the pin of the two failed routes listed, which is what make's second
run of the stage does.

.. code-block:: text

   ECO: 5 nets on 1 pin(s) without access in an earlier run are routed again
   ECO: 50 cells new or resized, 100 nets routed again
   Detailed route after the ECO: 0 violations
   Hold buffers 2778, 202.5 um2, 5.78% of cell area
   SLVT cells 53 of 25267, 0.2%
   Stage 7_final: worst slack max 204.0;worst slack min 13.2;tns max 0.0;Design area 47151 um^2 51% utilization.

The stage's third run passed pin access and its detailed route ended clean
after 44 minutes. The ``7_final`` line is the flow's own report, with the
lanes' views at FF and SS loaded in one session, not a sign-off figure.

4. Sign-off
===========

``make -j2 THREADS=8 top-signoff top-checks top-skew-schedule
flat-checks`` in the release checkout ran the top's full sign-off
(``signoff run -j 8 signoff/gahnite_rrc.toml``) on the final layout:
``SIGNOFF FAIL gahnite_rrc (not signed off): 23 passed; failed: equiv,
rtl, structure, clocks, electrical, record``. Its lines for the groups
that failed, and for slack:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 33 s
           fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (hold9176, hold_eco_13, hold_eco_14), (hold9215, hold_eco_16)
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_axis_tready, scan_out[16]
   FAIL  equiv        5 of 7 items passed, 42 s
           fail outputs: 1 of 224 outputs differ from the synthesised netlist: s_axis_tready
   FAIL  rtl          5 of 7 items passed, 197 s
           fail outputs: 1 of 224 outputs differ from the RTL: s_axis_tready
   FAIL  electrical   11 of 13 items passed, 547 s
           fail slew/func/SS: 1 pins over; worst place7788/A 0.3201 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place7788/A 0.3201 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 548 s
   FAIL  clocks       11 of 13 items passed, 839 s
           fail port_skew/func/SS/clk_core: 0.062973 ns (at most 0.05), u_phase_acc.frac_q[10]$_DFFE_PP_/CLK at 0.442, mean 0.505; 1 of 260 port registers over
           fail port_skew/func/TT/clk_core: 0.051486 ns (at most 0.05), u_phase_acc.frac_q[10]$_DFFE_PP_/CLK at 0.3235, mean 0.375; 1 of 260 port registers over

What the run shows:

- Slack passes: setup and hold in both modes at every corner, the first
  time at the top (setup +23.1 ps at SS, from ``u_phase_acc.frac_q[9]`` to
  ``u_window.window_q[104]``; hold +10.1 ps, shift mode at SS, at
  ``u_lane_4/scan_in[0]``). The setup miss of run T13 is gone.
- The output registers no longer set the port skew; the one register over
  is ``u_phase_acc.frac_q[10]``, 63.0 ps before the mean at SS. The
  accumulator's offset in the skew schedule is -60 ps, so a register of
  it on a port path cannot lie within 50 ps of the port registers' mean.
  It is on a port path because it ends a scan chain: sign-off's worst
  output hold in func mode runs from it to ``scan_out[19]``. The chain
  must end on a register at offset 0, as the stitching already keeps
  chains off a synchroniser's first stage, or the register be listed
  under ``[[timing.offset]]`` with the schedule as its reason.
- DRC, LVS, IR drop, routing, gate-level simulation and crossings pass
  (23 groups in all). The record group fails because setup moved from the
  recorded -0.1 ps (run T13) to +23.1 ps.
- The structure, equivalence and RTL groups, and the project's scan shift
  simulation (Verilator: "Wire inputs its own output", at
  ``assign s_axis_tready = hold_eco_15_net``), fail on one cause: the
  ECO put its hold buffers on the output ports ``s_axis_tready`` and
  ``scan_out[16]`` by moving each port to a new net, so the old net kept
  the port's name inside the block and the written netlist joined the two.
  The ECO stage now keeps each port on its net (commit 94c22d2); that fix
  has not been through a run.
- One pin is 0.1 ps over the 320 ps slew limit at SS (``place7788/A``).

Because ``top-scan`` failed, make stopped before the skew schedule target
and flat timing. ``make handoff``, run afterwards on the same layout,
wrote the schedule table with the same script (committed as
``runs/top_t14_skew_schedule.txt``): every group lies within 15 ps of its
offset at SS except the lanes, whose latest lane is at +15.8 ps, 0.8 ps
over. The output registers' routed range is -13.6 to +41.0 ps, much wider
than the 15.5 ps of the clock stage's estimate, yet within the port skew
limit. Flat timing did not run on this layout.
