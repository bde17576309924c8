==================================================================
Run T26: the top with the parser's same-pair routing
==================================================================

Run T26 lays out the RTL of commit c561fa4, in which a beat of the
active dwell's pair is routed by the order rule alone while the queue
head has that pair (Gahnite-RRC interface, section 6.4), in the frozen
outline and power grid of run T24. The stage scripts are those of commit
bd233ae, unchanged since run T25. Commits 98aa8af and 74ca5ba, whose
checkouts ran it, change only the model, the top testbench's cases, the
room check and the README. An
earlier start of this run on another machine reached the finishing stage
and was lost with that machine; nothing from it is used.

The build folder was empty, as the machine was new. The lane was
rebuilt from the committed files of commit 98aa8af by ``make lane
THREADS=8`` in 21 minutes, and its sign-off figures equal run L5's
(record 16 of 16: setup +145.79 ps, hold +5.691 ps, 12,087 synthesized
cells). The top's synthesis gives 24,870 cells and
3,133.6 um2 of standard cells (``synth_stat.txt``), against 3,086.0 um2
in run T25 (RTL of 5f2a26c).

1. Stages
=========

The run is ``make top THREADS=14`` in the main checkout at commit
74ca5ba, which changes only the README after 98aa8af (RTL of c561fa4,
stage scripts of bd233ae), from 22:43 to 01:29
on the machine's clock (2 hours 46 minutes, the top's views included),
one stage at a time.

.. list-table:: Stage results of run T26 (SS, worst setup and FF hold)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -7.6
     - .
     - ideal clocks; area 47,157 um2
   * - clock tree
     - -14.2
     - -143.4
     - before hold repair; area 47,323 um2
   * - global route, one round of repair
     - -6.1
     - .
     - TNS -6.1 ps; no overflow (6.46% of the resources); area 47,424 um2
   * - detailed route
     - -1.0
     - .
     - extracted, before the schedule ECO; 8 passes (13,787, 2,508,
       2,111, 64, 9, 8, 8, 0 violations), 41 minutes, peak 23.3 GB
   * - schedule ECO
     - +18.2
     - .
     - on placement estimates after the ECO, not a routed figure; 6
       delay buffers out, 4 in (banks 1 and 7, accumulator, FIFO read)
   * - shift-mode hold
     - .
     - -67.2 at FF
     - before repair; +6.2 ps estimated after it; at SS +34.2 ps,
       nothing added
   * - finishing
     - .
     - -24.0
     - the stage's own summary line at FF (hold -48.5 ps on the route's
       parasitics before repair; 1,757 hold buffers on 737 endpoints);
       1,757 cells new or resized, 3,296 nets and 1,930 lane-pin nets
       routed again; clean after 7 passes (6,030, 802, 548, 45, 1, 1,
       0); area 47,593 um2

The finishing stage's detailed route stopped twice on DRT-1231, a pin
without an access point, on nets that the stage had not touched:
``smp_data[105]$_SDFFCE_PN0P_/SE`` and then
``u_window.window_q[38]$_DFFE_PP_/SE``. Each time make ran the stage
again with the nets on the listed pins' instances routed anew, as the
flow provides, and the third run routed clean.

2. ECO stage
============

The ECO checks listed:

.. code-block:: text

   ECO check func SS: 4 hold, 16 setup, 5 electrical, 0 clock pins, 10 branch drivers
   ECO check func TT: 8 hold, 0 setup, 5 electrical, 16 clock pins, 0 branch drivers
   ECO check func FF: 12 hold, 0 setup, 4 electrical, 0 clock pins, 0 branch drivers
   ECO check shift SS: 16 hold, 0 setup, 5 electrical, 0 clock pins, 0 branch drivers
   ECO check shift TT: 24 hold, 0 setup, 5 electrical, 16 clock pins, 0 branch drivers
   ECO check shift FF: 28 hold, 0 setup, 4 electrical, 0 clock pins, 0 branch drivers

The ECO stage worked on 16 setup endpoints, 28 hold endpoints, 5
electrical pins and 16 clock pins: 52 cells on the missing setup paths
swapped to SLVT, four nets given a repeater, two clock leaf nets
(``clknet_leaf_45_core_tree_hub_net`` and
``clknet_leaf_72_core_tree_hub_net``) split with two buffers each, the
delay buffer ``sample_out_pad104`` taken out, 13 drivers sized and 113
hold buffers on 29 endpoints; one of them,
``lane_window[205]$_DFFE_PP_/SI``, fell from 25.7 to 7.7 ps with the
clock edits and got one buffer. 186 cells were new or resized, and 311
nets and 1,932 lane-pin nets were routed again, clean after 7 passes
(5,479, 496, 287, 30, 3, 3, 0), 25 minutes, peak 23.0 GB. The hold trim
found no endpoint under 0.1 ps and swapped nothing. Its checks read setup
+12.9 ps at SS and hold +4.9 ps at FF in both modes (+18.3 ps at SS).

.. image:: top_t26_layout.png
   :alt: Routed top of run T26

3. Sign-off
===========

The final files of both levels were checked with one ``make -k -j2
THREADS=7 signoff`` in the main checkout at commit 74ca5ba (commit
98aa8af and a README change), right after the top's views. It ran the
lane's sign-off, the lane's checks, the idle ratio, the top's sign-off,
the top's checks, the skew schedule table and the flat checks, took 60
minutes and ended with exit status 0. It also ran the hold trim again
(11 minutes), because the final SPEF kept the ECO stage's date, which was
older than its inputs' stamps; the trim's checks read the same figures,
and it wrote a database of the same content (its content stamp was not rewritten),
which sign-off then read, and commit
50fd720 dates the SPEF anew so that a later make does not run it:

.. code-block:: text

   SIGNOFF PASS rrc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gahnite_rrc: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       20 of 20 items passed, 0 s

The top's record passed against run T25's figures in ``runs/signoff.csv``
(synthesized cells 24,851 against 24,904, cell area 3,957.6 against
3,933.1 um2), so it was not written again. The run was made with the skew
schedule's row still in ``signoff/pending``; sign-off failed nothing, so
the row changed no verdict, and it was taken out afterwards because the
table now passes.

.. list-table:: Sign-off figures of the top, runs T25 and T26
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T25
     - Run T26
   * - setup at SS
     - +8.4 ps
     - +12.9 ps
   * - hold, SS / FF
     - +30.4 / +12.0 ps
     - +18.3 / +4.9 ps
   * - worst slew at SS (limit 320 ps)
     - 305.3 ps
     - 298.0 ps (305.9 ps at FF)
   * - port skew of ``clk_core`` at SS (limit 50 ps)
     - 41.4 ps
     - 27.1 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 54.3 ps
     - 49.4 ps
   * - static drop, VDD / VSS
     - 1.37 / 1.30%
     - 1.37 / 1.30%
   * - power (workload, TT)
     - 185.3 mW
     - 185.5 mW
   * - standard-cell area (sign-off)
     - 3,933.1 um2
     - 3,957.6 um2

The worst hold at FF, +4.9 ps in both modes, is at
``u_axis_fifo.u_ram_lower.u_ram``'s ``raddr_in[2]`` in flat timing's func
mode.

The project's scripts on the final layout, in the same make:

.. list-table:: Project checks of run T26
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - scan shift
     - pass, 20 chains, 20,649 flops, 2,316 cycles
   * - four-state, root gates (netlist)
     - pass
   * - hold buffers, SLVT cells
     - pass, 4.47% of area (2,429 cells; limit 10%), 0.72% of cells (205
       of 28,445; limit 35%)
   * - insertion delay, skew
     - pass, 581.8 ps at ``restore_step[18]`` (limit 600 ps);
       ``clk_core`` 73.3 ps, ``clk_sym`` 2.8 ps
   * - utilization, channels
     - pass, 51.7%, widest 10.824 um
   * - flat timing of both levels
     - pass, setup +12.9 ps at SS, hold +4.9 ps in func mode and +0.2 ps
       in shift mode at FF (``u_dwell_seq.time_q[24]/D``), no limit
       violation
   * - lane views against flat timing
     - pass, 3,152 lane pins at each mode and corner
   * - idle ratio
     - pass, 7.28% (8.12 over 111.54 mW)
   * - skew schedule table
     - pass, every group within 15 ps of its offset at SS; coefficient
       banks -106.6 to -96.0 ps against -100 ps
       (``runs/top_t26_skew_schedule.txt``)

The coefficient bank that missed in runs T24 and T25 (``u_coef_bank_4``,
-71.2 ps in run T25) lies inside the range. Its cause was not traced in
those runs, and neither was the change here: the schedule ECO read banks
1 and 7 late on placement estimates and gave them delay buffers, and the
tree and routing differ from run T25's with the new parser netlist.

4. Not done
===========

- Margins are thin: hold +0.2 ps in flat timing's shift mode at FF and
  +4.9 ps at FF in sign-off; setup +12.9 ps at SS.
- The run is not a release: it was made in the main checkout, not from a
  clean checkout with an empty build folder, and the lane and the top ran
  as separate makes ahead of the ``make signoff`` that checked them.
- The run used 14 threads for the top and 8 for the lane.
