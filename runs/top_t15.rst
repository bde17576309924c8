===================================================
Run T15: the top from its placement, in the release
===================================================

Run T15 rebuilds the top from its placement stage in the release checkout,
whose build folder held run T14 (itself a whole build from a clean
checkout, record "Run T14"). Synthesis, floorplan and power grid are
unchanged and were not run again, since their inputs' content did not
change; the lane was not run again either, and its sign-off passed again
at the start of the run. Threads are pinned in the scripts (8 for the
top), and make ran as ``make -j2 THREADS=8 signoff``.

1. The changes
==============

Run T14 failed its sign-off on four causes (record "Run T14", section 4).
One was fixed in the ECO stage before this run (commit 94c22d2: a hold
buffer at an output port goes in front of the port's own net). This run
adds:

Scan chain ends (commit 4b33d17)
   The port skew of ``clk_core`` missed by 13.0 ps at
   ``u_phase_acc.frac_q[10]``, which ended the chain of ``scan_out[19]``
   and which the skew schedule clocks 60 ps early. The stitching now
   moves every register at a schedule offset other than 0 off both ends
   of a chain, taking the offsets from the schedule's own groups (the
   accumulator's ``frac_q`` and ``step_q``), as it already moved a
   synchroniser's first stage off a chain's end. On the new placement the
   chain of ``scan_out[19]`` ends on ``u_phase_acc.multiple[88]``, a
   register on the tree.

ECO checks: slew margin (commit d1d31fb)
   Sign-off read ``place7788/A`` at 320.1 ps at SS, where the ECO's own
   check session read it under the limit (317.8 ps). Standard-cell pins
   are now listed from 310 ps. A design-wide 310 ps limit listed 51 pins
   on run T14's finished route, 38 of them lane inputs that carry no limit
   in the lane's Liberty view, so the margin applies to standard-cell pins
   only: 13 pins. ``place7788/A`` hangs on the scan flop ``phase_valid``
   (SDFHx4, the largest drive, at RVT, 33 loads), which the ECO left alone
   since it sized only buffers and inverters; it now takes such a driver
   one threshold voltage faster. A buffer with several listed loads was
   sized once per load; now once.

ECO checks: late lanes (commit 4b33d17)
   The schedule table of run T14 has the lanes of the trunk's two outer
   columns (0, 3, 4 and 7) 12.3 to 15.8 ps late at SS, 14 to 20 ps later
   than the clock stage's estimate, and the inner ones 5 to 11 ps early.
   The outer columns hang on a second BUFx24 of the trunk, 65 um further
   along the spine, whose routed wire runs mostly on M3 and M4 where the
   estimate takes M6. The check already tried each late lane's root gate
   at every larger size, which moved lanes 3 and 7 by 2 ps. A lane still
   late after that now has its delay buffers tried at LVT and then SLVT
   with the root gate's best size in place. On run T14's finished route
   the trial listed lane 3 from 19.6 ps late to 2.3 ps late, and lane 0
   from 12.8 ps late to 4.9 ps early.

The first start of the run stopped in the placement stage at the stitch:

.. code-block:: text

   Error: place.tcl, 27 invalid command name "NULL"

The placement stage now sources the skew schedule for its groups, and the
schedule's ``clock_root`` (which takes a mux's name) replaced the scan
stitching's proc of the same name (which takes an instance). The
stitching's proc was renamed (commit 895832e) and the run started again.
The second start was stopped by hand during the detailed route, after the
ECO-check changes of commit d1d31fb had landed, so that make would hash
the ECO scripts as the run used them; it started again from the route.

2. Placement to the finishing stage
===================================

The placement stage stitched the chains as intended. Its figures match
run T14's but for the chain ends (LVT cells 18,383 against 18,381), and
the clock stage's line is the same as run T14's:

.. code-block:: text

   Scan: chain 19 has 1047 flops clocked from u_clk_mux_core.*
   Stage 4_place: worst slack max 22.0;worst slack min -48.5;tns max 0.0;Design area 46718 um^2 51% utilization.
   Stage 5_cts: worst slack max 19.7;worst slack min -114.8;tns max 0.0;Design area 46871 um^2 51% utilization.

Traced through its buffers on the placed database, ``scan_out[19]`` is
driven by ``u_phase_acc.multiple[88]`` (run T14: ``u_phase_acc.frac_q[10]``),
and the other three chains of the top end where they ended in run T14.

The routing stage's timing repair reached the same point as in run T14
(-1.8 ps, 62 cells resized against 60), but after the incremental global
route its figure fell to -59.3 ps (run T14: +5.0 ps). The detailed route
ended clean in 32 minutes, and the extraction read -32.7 ps at SS (run
T14: +5.9 ps):

.. code-block:: text

   Stage 6_1_global_route: worst slack max -59.3;worst slack min -121.6;tns max -719.5;Design area 46952 um^2 51% utilization.
   [INFO DRT-0267] cpu time = 03:22:35, elapsed time = 00:32:00, memory = 19392.63 (MB), peak = 22607.55 (MB)
   Setup on extracted parasitics at SS: worst -32.7 ps

A timing session on the routed database (SS, extracted) gives the worst
path from ``u_parser.remaining_q[1]`` to the address of coefficient bank 2
through three placement buffers of drive 2 in a row: ``place6022`` drives
23.2 fF with a 133 ps slew, ``place6021`` 28.0 fF with 163 ps, and
``place6020`` 18 loads in 157 ps. These are the repeaters of run T13's
setup miss; in run T14 the routing stage's repair had sized ``place6021``
to BUFx3, and here it did not. The routing stage sizes the lane and
coefficient data buses' repeaters to BUFx6f, but not the coefficient
address bus.

Shift-mode hold was repaired at FF (-64.5 ps, 626 buffers) and read
+12.3 ps at SS. The finishing stage found func-mode hold at -54.7 ps and
inserted 2,099 hold buffers; its detailed route then stopped at pin
access on the pin that stopped run T14's ECO:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.bank_mask_q\[1\]$_DFFE_PP_/SE does not have access point
   Error: finish.tcl, 39 DRT-1231

The finishing stage has no second run for such a pin, as the ECO stage
has. The run was not taken further.

3. Outcome
==========

The chain-end rule did what it was meant to do, but the rebuilt route
lost 38 ps of setup at the coefficient address bus and the finishing
stage stopped. Taking it further needs two changes to stages before the
ECO (the address repeaters sized in the routing stage, and the pin-access
rerun in the finishing stage) and a whole route again, which did not fit
the session beside the release. The chain-end rule was taken back out
(commit 8f29f7b), so that the release is built from run T14's finished
route with the new ECO stage, as run T14b (record "Run T14b"). The port
skew miss stays listed, with this run as its fourth attempt.
