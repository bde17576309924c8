==============================
Runs T1 to T4: top placement
==============================

The top ``gahnite_rrc`` was placed on the lane's placed abstract (run L1:
49.68 x 84 um, Liberty at SS and FF from the placed lane) with scan flops
swapped in and chains 16 to 19 stitched. Four runs decided the top's
synthesis and scan order. Stages: ``make top-place``, 4 threads.

1. Floorplan
============

The die is 447.39 x 225.99 um (core 443.07 x 221.67 um), close to the
planned 2:1 outline. The lanes stand in two rows of four: the lower row at
y = 44.98 to 128.98 um (lanes R0, banks MY) and the upper row at y = 139.80
to 223.80 um (lanes MX, banks R180), flush with the top of the core. The
spine between them is 10.824 um, the bank to lane channel 2.88 um and the
lane to next bank channel 1.04 um. The west strip (152 um) holds the FIFO
macros by the AXI pins and the beam table beside the window, and the east
strip is 10.83 um.

2. Runs
=======

The table gives the stage report line of each run that decided something.

.. table:: Top placement runs

   ===== =============================================== ============ ============ ==========
   Run   State                                           WNS (ps)     TNS (ps)     Endpoints
   ===== =============================================== ============ ============ ==========
   T1    stock ABC mapping                               -599.0       -101,564     many
   T2    prefix adders and a delay-only ABC script       -314.2       -314.2       1
   T3    chains end at the end nearer their scan_out     +65.1        0            0
   T4    committed flow, final pin and chain placement   -14.0        -14.0        1
   ===== =============================================== ============ ============ ==========

**T1.** The worst path ran from the descriptor queue head into the 48-bit
end-time register, ``u_dwell_seq.head[28]`` to
``u_dwell_seq.active_end_q[47]``. ABC's default script folds every adder,
the hand-written prefix adders included, into a ripple chain of MAJ cells,
so the 48-bit add and the 27-bit accumulator add took well over a cycle.
The top's synthesis now uses Kogge-Stone adders and a delay-only ABC script
(the flow's ``abc_speed.script``, read in place), for 5% more area. Scan
chains that joined ``clk_sym`` and ``clk_core`` flops also made
functional-mode paths through the scan inputs cross between the two
clocks, so chain 16 now holds the 56 ``clk_sym`` flops and chains 17 to 19
the ``clk_core`` flops.

**T2.** A single path remained, from the last flop of chain 19 in the east
strip to ``scan_out[19]`` on the south edge, 370 um away, against the 500 ps
functional output budget:

.. code-block:: text

   smp_data[71]$_SDFFCE_PN0P_/QN (SDFHx4_ASAP7_75t_R)     76.8
   wire9658/Y (BUFx24_ASAP7_75t_L)                        126.1
   scan_out[19] (out)                slew 1986.1          784.2
   data required time                                     470.0
   slack (VIOLATED)                                      -314.2

Each chain now ends at whichever of its two ends lies nearer its scan
output, which cleared the path (T3).

**T4.** In the committed flow the worst path is ``scan_out[1]`` at -14.0 ps:
lane 0's scan output has 267 ps of clock-to-output in the placed abstract
and 217 ps of wire from the spine to its south-edge pin, against the same
500 ps budget. The coefficient-row broadcast to ``u_coef_bank_7`` (+60 ps,
about 330 um from the parser) and the accumulator carry into
``u_window.window_q`` (+71 ps, before its -60 ps clock offset) follow.

3. Figures of T4
================

The placement picture ``gahnite_rrc_placement.png`` shows run T8 (section
4): the lanes in blue, the banks in green, the beam table in orange, the
FIFO macros in purple, flops in red and other cells in pink.

.. table:: Placed top

   =============================== ==========================================
   Figure                          T4
   =============================== ==========================================
   instances                       28,500 (19 macros, 6,933 taps and endcaps)
   standard cells                  21,548
   standard-cell area              49,917 um2
   utilization (cells, macros,     50.8%
   partitions over the core)
   setup at SS                     WNS -14.0 ps, TNS -14.0 ps
   scan chains 16 to 19            56, 1,047, 1,047, 1,047 flops
   =============================== ==========================================

The early sign-off on the synthesized netlist and on the placed database
gave SIGNOFF PARTIAL with no failed item. Every figure rests on the lane's
placed abstract and on typical-only SRAM views, so the slack is an
estimate. Hold before the clock tree, IR drop and routing were not checked
in these runs.

4. Run T8: placement on the narrowed lane
=========================================

After the lane was narrowed to 44.93 um (run L5), ``make top-place`` rebuilt
the top from its floorplan on the new lane views, with no other change. The
floorplan script sized the die at 433.296 x 218.970 um (94,879 um2, 1.98:1),
with the core at 428.976 x 214.650 um. Placement gave WNS +36.2 ps and TNS 0
at SS, 50.7% utilization and a widest channel of 10.824 um (the spine), and
the floorplan check passed on all six of its items. The clock tree and
routing of runs T5 to T7 were made on the earlier lane and have not been
rebuilt on this placement.

.. code-block:: text

   Floorplan: die 433.296 x 218.970 um, core 428.976 x 214.650 um, 795 rows
   Stage 4_place: worst slack max 36.2;worst slack min -48.5;tns max 0.0
   PASS utilization: 50.7% of the core, target 52% +/- 3 points
   PASS channels: widest 10.824 um, u_lane_7 south to u_lane_3, limit 12 um
