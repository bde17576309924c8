==========================================================
Run T11: shift-mode exception at the synchronizer inputs
==========================================================

Run T11 reruns the top's shift-mode hold stage, the finishing run and the
views on the routed database and the schedule ECO of run T10, after one
change to the shift-mode SDC. Synthesis, placement, the clock tree and
routing are run T10's, and the RTL is the frozen RTL. Stages: ``make
top-views``, on 8 threads.

1. The change
=============

Run T10's sign-off missed shift-mode hold by up to 136.6 ps at FF at the D
pins of the clk_core synchronizer's first stages of the FIFO's publish
pointer (record "Run T10", section 8). The first stages are SDFHx1 scan
flops, and in shift mode ``scan_en`` holds every scan flop on SI, so D is
not sampled. The scan flop's Liberty view gives D a hold check without a
condition beside its ``!SE`` ones, so the timer checked D anyway, and
under ``scan_clk`` the clk_sym registers are clocked 171.0 ps before the
clk_core registers at FF. The shift SDC now takes those checks off:

.. code-block:: text

   set_false_path -hold -to [get_pins {u_axis_fifo.*first_stage*/D}]

The evidence is the project's scan shift simulation of the final netlist,
which shifts a random pattern through every chain, these first stages
among them, while their D pins are driven by registers that shift too; a
first stage that took D in place of SI would break its chain. A sign-off
trial of the timing groups on run T10's layout with the exception passed
its exceptions, sdc and constrained groups (record "Run T10", section 9).

2. Shift-mode hold stage
========================

In run T10 the stage's hold repair stopped with RSZ-0064 on the
synchronizer paths, which no buffer count could mend, and left other
shift-mode paths short with them (``scan_in[17]`` into the gearbox read
pointer, ``s_axis_tready``). With the exception, the repair met its margin:

.. code-block:: text

   Shift trees: clk_core mean 481.8 ps, clk_sym mean 310.8 ps at FF
   Shift hold before repair: worst -63.7 ps
   [INFO RSZ-0046] Found 151 endpoints with hold violations.
       final |       0 |     384 |            0 |    +0.1% |   6.079 |   0.000 | beat_data[103]$_SDFFE_PP0P_/SI
   Shift hold after repair, estimated on the new nets: worst 6.1 ps

(run T10: -189.2 ps before, 207 buffers, -139.7 ps after.)

3. Finishing run
================

The finishing run repaired func-mode hold at FF from -53.7 ps to +20.0 ps
with 2,280 buffers (run T10: 2,292), routed 3,747 nets again with the
1,707 nets on lane pins, and detailed routing went from 6,838 violations
to none in 13 passes:

.. code-block:: text

   Detailed route after the ECO: 0 violations
   Cell area 3424.2 um2, macros and lanes 43451.7 um2, core 92033.3 um2, utilization 50.9%
   Hold buffers 2664, 194.2 um2, 5.67% of cell area
   SLVT cells 36 of 25115, 0.1%

4. Sign-off and the project's scripts
=====================================

The full sign-off run (``signoff run -j 12 signoff/gahnite_rrc.toml
--record``, both modes, every corner) on the final layout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 98 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 462 s
   FAIL  electrical   11 of 13 items passed, 664 s
           fail slew/func/SS: 31 pins over; worst place7196/Y 0.3608 ns (at most 0.32), place7252/Y 0.3523 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 667 s
           fail setup/func/SS: -0.001357 ns (at least 0), beat_data[100]$_SDFFE_PP0P_/QN to u_coef_bank_7.u_ram/wd_in[100]; 1 of 10790 endpoints miss, by 0.001357 ns in all
           fail hold/func/FF: -0.006176 ns (at least 0), u_axis_fifo.read_pointer[5]$_SDFFE_PP0P_/QN to u_axis_fifo.u_ram_upper.u_ram/raddr_in[5]; 8 of 10785 endpoints miss, by 0.02455 ns in all
           fail hold/shift/SS: -0.005297 ns (at least 0), scan_in[17] to u_gearbox.read_pointer_q[2]$_SDFF_PN0_/SI; 4 of 10771 endpoints miss, by 0.01217 ns in all
           fail hold/shift/TT: -0.003994 ns (at least 0), scan_in[17] to u_gearbox.read_pointer_q[2]$_SDFF_PN0_/SI; 1 of 10771 endpoints miss, by 0.003994 ns in all
           fail output_hold/shift/FF: -0.012135 ns (at least 0), u_axis_fifo.tready_q$_DFF_P_/QN to s_axis_tready; 2 of 228 endpoints miss, by 0.02319 ns in all
           fail hold/shift/FF: -0.006176 ns (at least 0), u_axis_fifo.read_pointer[5]$_SDFFE_PP0P_/QN to u_axis_fifo.u_ram_upper.u_ram/raddr_in[5]; 9 of 10771 endpoints miss, by 0.02822 ns in all
   FAIL  clocks       11 of 13 items passed, 939 s
           fail slew/func/TT: 95.943 ps (at most 60), smp_data[20]$_SDFFCE_PN0P_/CLK; 1 of 3203 pins over
   PASS  constrained  19 of 19 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 939 s
   PASS  sdc          24 of 24 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  routing      6 of 6 items passed, 1445 s
   SIGNOFF FAIL gahnite_rrc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop stays at 1.90% (VSS) and 1.77% (VDD), DRC runs on the same
194 of 968 windows with no marker that counts, and standard-cell power is
184.21 mW.

The project's scripts on the same layout (``make -k top-checks
top-skew-schedule``): scan shift through all 20 chains (20,365 flops,
2,178 cycles), the four-state run, hold buffers 5.67%, SLVT 0.14%,
insertion 523.4 ps at the latest clk_core sink, skew outside the schedule
66.6 ps (clk_core) and 6.9 ps (clk_sym), utilization 51.1% and channels
10.824 um pass, and each bad case fails as it should. Flat timing and the
idle ratio were not run on this layout; their figures stand from run
T10. The skew schedule table:

.. code-block:: text

   coef_banks  8    -100          -87.7        -99.7 to -78.5 -79.5        FAIL by 6.5 ps
   accumulator 44   -60           -44.2        -45.1 to -43.7 -37.3        FAIL by 1.3 ps
   fifo_read   2    +0            +35.6        +35.5 to +35.6 +7.5         FAIL by 20.6 ps
   FAIL: 3 group(s) more than 15 ps from their offset at SS

The other five groups pass.

5. Before and after
===================

.. table:: Run T10 against run T11, from the sign-off run

   ================================ ==================== ====================
   Figure                           Run T10              Run T11
   ================================ ==================== ====================
   Setup at SS                      -1.9 ps, 1 end       -1.4 ps, 1 end
   Func hold at FF                  -9.0 ps, 11 ends     -6.2 ps, 8 ends
   Shift hold at SS                 -125.5 ps, 15 ends   -5.3 ps, 4 ends
   Shift hold at FF                 -136.6 ps, 22 ends   -6.2 ps, 9 ends
   Shift output hold at FF          -12.2 ps             -12.1 ps
   Slew over 320 ps at SS           31 pins, 362.4 ps    31 pins, 360.8 ps
   Clock-pin slew at TT             95.9 ps, 1 pin       95.9 ps, 1 pin
   Shift hold buffers (stage)       207                  384
   Hold buffers, share of area      5.80%                5.67%
   ================================ ==================== ====================

The shift-mode exception took the synchronizer misses away, and the shift
hold repair, no longer stalled on them, repaired the other shift paths at
FF. What is left is small and needs an ECO on the routed database (the
FIFO RAM read address, the bank 7 endpoint, the window-net drivers and one
clock leaf), shift-mode hold repair at SS as well as FF for the scan
inputs, and an output-hold pad at ``s_axis_tready`` in shift mode.
