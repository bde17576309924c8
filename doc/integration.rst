==============================
Gahnite-RRC integration notes
==============================

Gahnite-RRC (module ``gahnite_rrc``) is the root-raised-cosine pulse shaper
of one polarization, a hard block in ASAP7 with eight hardened lane
partitions (``rrc_lane``) and 11 SRAM macros. The modulator places two
instances, one per polarization. The ports and their behaviour are
specified in Gahnite-RRC interface, and the design, its clocking and its
floorplan in Gahnite-RRC specification.

These notes describe the final lane layout of run L5 and the final top
layout of run T26 (record "Run T26"). Run T26 lays out the RTL of commit
c561fa4 with the stage scripts of commit bd233ae, in the outline,
floorplan, pins and power grid of runs T24 and T25. For run T26 the lane
was rebuilt from the same files and gives run L5's figures. Both levels
give SIGNOFF PASS in one ``make -k -j2 THREADS=7 signoff`` run (top 31
groups passed, lane 28), and every project script passes on the final
layouts, the skew schedule table included. That run was made in the main
checkout, not from a clean checkout, and no release has been made from
run T26. Release 1.1, of run T17's top, is the last release.

Every measured figure below names its run: run T26 for the top and run L5
for the lane. Pins, supply straps, keep-outs and macro placements are read
from each level's layout by ``scripts/integration_figures.py``, whose
output is kept in ``runs/top_t26_integration_figures.txt`` and
``runs/rrc_lane_l5_integration_figures.txt``. Positions are in um from the
lower left corner of the level. Figures marked estimate rest on the SRAMs'
timing views, which exist for the typical corner only, or on the SRAM
powers that the specification assumes.

1. Size
=======

The table gives the size of each level on its final layout. Cells are the
placed standard cells without fillers and tap cells, tie cells included.

.. table:: Size of the block

   ============================ ==================== ==================== ======================
   Item                         Top, run T26         Lane, run L5         Block
   ============================ ==================== ==================== ======================
   outline (um)                 433.080 x 218.970    44.928 x 84.000      433.080 x 218.970
   core inset from the edge     2.160 um             1.080 um west and    .
                                                     east, 0.540 um south
                                                     and 0.570 um north
   placed standard cells        28,445               13,360 in each lane  135,325 (28,445 +
                                                                          8 x 13,360)
   SRAM macros                  11                   none                 11
   ============================ ==================== ==================== ======================

The macros are placed as below (run T26), each row of lanes with its banks
on their west side. The corner given is the lower left corner of each
macro.

.. table:: Macro placement

   ============================== ===================== ======= ========================================
   Macros                         Master                Orient  Lower left corner (um)
   ============================== ===================== ======= ========================================
   ``u_lane_0`` to ``u_lane_3``   ``rrc_lane``          R0      x 178.464, 244.032, 309.600, 375.168;
                                                                y 37.968
   ``u_lane_4`` to ``u_lane_7``   ``rrc_lane``          MX      the same x; y 132.792
   ``u_coef_bank_0`` to ``_3``    ``fakeram_256x128``   MY      x 158.864, 224.432, 290.000, 355.568;
                                                                y 37.968
   ``u_coef_bank_4`` to ``_7``    ``fakeram_256x128``   R180    the same x; y 132.792
   ``u_beam_table``               ``fakeram7_64x256``   MY      (95.614 103.968)
   ``u_axis_fifo``, lower, upper  ``fakeregfile_64x64`` R0      (22.160 98.832), (22.160 127.920)
   ============================== ===================== ======= ========================================

2. Hand-off views
=================

``make handoff`` writes the views of each level from its final layout into
``build/handoff/rrc_lane/`` and ``build/handoff/gahnite_rrc/``, where NAME
below is ``rrc_lane`` or ``gahnite_rrc``. ``make handoff`` was run on the
final layouts of runs T26 and L5 in the main checkout, not from a clean
checkout, and wrote every file below. Its views are therefore not release
views. The table gives each file, how it is made and what it serves.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Made from
     - Use
   * - ``NAME.gds``
     - the GDS of the final layout, streamed by the finishing run with the
       kit's cell layouts. The top's GDS holds the lane layout, and each SRAM as an
       empty cell under its macro name.
     - mask data. The chip merges the SRAM layouts by cell name.
   * - ``NAME.lef``
     - an abstract of the final layout: pins, supply straps, and
       obstructions on every routing layer of the level
     - chip floorplan and routing
   * - ``NAME.v``
     - the final netlist with the scan chains stitched. The top's netlist
       holds the lanes and the SRAMs as instances.
     - chip netlist, LVS, gate-level simulation and test patterns
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of the final layout under the name of each corner. ASAP7
       has one extraction rule set, so the three files hold the same
       parasitics.
     - block timing in full, with the netlist, and power
   * - ``gahnite_rrc_func_SS.lib``, ``_func_TT.lib``, ``_func_FF.lib``,
       ``_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - timing models written from the final layout and its parasitics, each
       with one mode and one corner loaded, without input drivers, and with
       their check arcs derated (section 2.1)
     - block timing, with the block as one cell in the chip's timing
   * - ``rrc_lane_SS.lib``, ``rrc_lane_TT.lib``, ``rrc_lane_FF.lib``
     - the lane's timing models, one for each corner, written in the same
       way. In shift mode ``scan_clk`` enters the lane at ``clk_lane`` too,
       and models written with the shift SDC carry the same arcs, so one
       model for each corner serves both modes. ``rrc_lane_scan_arcs.txt``
       lists the scan arcs (``scan_in`` setup and hold, ``scan_out`` clock
       to output, against ``clk_lane``) and fails where a shift-mode model
       adds an arc or moves a value by more than 1%
     - the top's timing of its lanes, and block timing
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the level's constraints, read on the final layout and written out
       with each port delay resolved to a number and a reference pin
     - top-level budgeting, and the block's exceptions in a flat timing run
   * - ``gahnite_rrc_skew_schedule.txt`` (top only)
     - the clock arrivals of the final layout at SS and FF against the
       intended offsets of the skew schedule, with a verdict for each group
     - balancing the serializer's clock and the chip's clock tree

For block timing the chip reads the timing model of each mode and corner.
The models hold no driver delay, so the chip times its own drivers into the
block. Where the chip times the block flat, it reads the netlists of both
levels with their SPEF files of each corner and the top's SDC. For
top-level budgeting each SDC gives, at every port, the delay that the
chip's path may take, counted from the clock arrival at a named reference
pin inside the block, with the driver and load that the block was closed
with. The hand-off SDC reads without the sign-off installation, which the
source constraints under ``constraints/`` need to find their reference
pins.

In shift mode ``scan_en`` is held at 1, and OpenSTA with the stock ASAP7
Liberty then takes the clock arc of each lane's root gate
(``ICGx2_ASAP7_75t_R`` or ``ICGx3_ASAP7_75t_R``) as disabled by that
constant, so that the lanes'
``scan_in`` and ``scan_out`` paths at the top read as unclocked. An
integrator who times the top's shift mode with the stock Liberty must
enable that arc, since the gate passes ``scan_clk`` whenever its test
enable is high.

The SRAM macros have a timing view at the typical corner only, which the
SDC derates by 10%. Every timing figure of a path that starts or ends at
an SRAM pin is therefore an estimate. In the top's timing models this is
true of the checks of ``s_axis_tdata``, whose bits are written straight into
the FIFO macros. The lane's views involve no SRAM, but the lane's
``coef_data`` budget rests on the banks' typical access time (Gahnite-RRC
specification, section 6.1).

2.1 Timing views
----------------

OpenROAD's ``write_timing_model`` sets the SDC's derates aside while it
builds a model, so its setup and hold arcs hold the block's clock latency
and data delay without the 5% on-chip variation, and a parent that derates
only delay arcs never adds it back. Each check arc of every input is
therefore timed again with the derates on and written over the model's
value. The same paths timed without derates must first give the model's
own value, or the view is not written. The lane views that the top reads
and the hand-off views of both levels are written this way. In the lane's
views of run L5 1,464 check values were replaced, and the largest change
was a setup arc of ``lane_rst_n`` (+16.6 ps at SS, +11.9 ps at TT and
+9.3 ps at FF). The lane rebuilt for run T26 gives the same figures. In the
top's hand-off views of run T26, 730 values were replaced in each mode and
corner. The largest change at SS was on the setup arc of
``s_axis_tdata[122]``, +41.1 ps in func mode and +53.6 ps in shift mode,
which rests on the FIFO macro's typical view and is therefore an estimate.
At FF it was on the hold arc of ``sf_time[37]``, +22.4 ps in func mode and
+29.5 ps in shift mode.

The lane views still differ from flat timing of the same layout. The table
``runs/top_t26_lane_views.txt``, written by ``scripts/lane_view_compare.tcl``
and ``scripts/lane_view_compare.py`` (``make lane-view-compare``), gives the
worst setup and hold slack at every lane pin of run T26 with the lanes read
from their views and flat, in both modes at SS and FF. The table below gives
the largest difference of each class of lane pin, flat minus view, so that a
negative figure is a view that reads the slack too high. For the scan pins
the port budget's reference register differs between the two models in
shift mode, and the figure in parentheses takes that difference out.

.. table:: Lane views against flat timing, run T26 (ps)

   ======================== ====================== ======================
   Class of lane pin        Setup                  Hold
   ======================== ====================== ======================
   ``coef_data``            +9.2 (SS)              -12.6 (SS)
   ``win_data``,            -19.1 (SS)             +14.9 (FF)
   ``win_offset``
   ``in_valid``             -13.5 (SS)             +8.6 (FF)
   ``lane_rst_n``           -14.3 (SS)             +9.9 (FF)
   ``smp_data``,            +18.9 (SS)             -31.3 (SS)
   ``smp_valid``
   ``scan_in``              +20.3 (shift FF)       -19.0 (shift FF)
                            (+8.6)                 (-12.3)
   ``scan_out``             +22.2 (shift SS)       -37.9 (shift SS)
                            (+16.8)                (-33.3)
   ======================== ====================== ======================

``scan_en`` is untimed in both models. The largest differences are spread
over the lanes. Flat timing's worst hold in run T26 is not at a lane pin
(+4.9 ps at FF in func mode, at a read address pin of the lower FIFO macro,
an estimate, and +0.2 ps at FF in shift mode, at
``u_dwell_seq.time_q[24]``). At the lane outputs flat timing reads hold
down to +22.6 ps at FF, and there the views read up to 17.1 ps more
(``u_lane_6/smp_valid``). Two properties of
the views can make such differences, and neither was measured on its own.
The setup and hold arcs are single values found for an ideal edge at the
pin, so a slow edge at the pin is not in them, and each clock-to-output arc
is the latest path to its output at that corner, which the top also uses
for hold. An integrator who times the lanes with these views should
therefore keep the hold margins of this table at the lane outputs and the
scan pins, or time the block flat as the project's flat timing does.

3. Pins
=======

Pins follow the data flow. Symbols enter on the west edge, samples leave on
the east edge, and time, status, clocks, reset and test are on the south
edge. The north edge has no signal pin. Every position below is the centre
of the pin along its edge, which lies on a routing track. The top's 433
signal pins (133 west, 193 east and 107 south) are placed as below
(run T26).

.. table:: Top pins

   ====== ====== =============================================== ============================
   Side   Layer  Ports                                           Position (um)
   ====== ====== =============================================== ============================
   west   M4     ``s_axis_tdata[127:0]``                         y 88.860 to 164.172
   west   M4     ``clk_sym``, ``rst_sym_n``                      y 126.204 and 126.780
   west   M4     ``s_axis_tvalid``, ``s_axis_tlast``,            y 164.748, 165.324 and
                 ``s_axis_tready``                               165.900
   east   M4     ``smp_data[191:0]``                             y 37.980 to 215.868
   east   M4     ``smp_valid``                                   y 216.780
   south  M5     ``sf_time[47:0]``                               x 9.804 to 72.060
   south  M5     ``stat_*`` (14 bits)                            x 73.356 to 90.588
   south  M5     ``scan_en``, ``test_mode``, ``rst_core_n``      x 148.044, 155.916 and
                                                                 163.836
   south  M5     ``scan_clk``, ``clk_core``                      x 288.492 and 290.460
   south  M5     ``scan_in[19:0]``, ``scan_out[19:0]``           x 7.164 to 415.068, by chain
   ====== ====== =============================================== ============================

``clk_sym`` and ``rst_sym_n`` lie between ``s_axis_tdata[63]`` and
``s_axis_tdata[64]``. The scan ports of each chain lie side by side, at the
positions below (run T26).

.. table:: Scan ports of the top

   ================================ ==============================================
   Chains                           Position of ``scan_in``, ``scan_out`` (um)
   ================================ ==============================================
   16 (``clk_sym`` domain)          x 7.164, 8.508, west of ``sf_time``
   17, 18, 19 (``clk_core``)        x 100.620, 108.540; 116.412, 124.332;
                                    132.252, 140.124, west of ``scan_en``
   0, 1, 8, 9, 2, 3, 10, 11 (lanes) x 168.876 to 283.452, in this order, every
                                    7.632 to 7.680 um
   4, 5, 12, 13, 6, 7, 14, 15       x 295.500 to 415.068, in this order, every
   (lanes)                          7.968 to 8.016 um
   ================================ ==============================================

The lane's pins are placed as below (run L5). In the top the lower row of
lanes is R0 and the upper row MX, so the north pins of every lane face the
spine.

.. table:: Lane pins

   ====== ====== =============================================== ============================
   Side   Layer  Ports                                           Position (um)
   ====== ====== =============================================== ============================
   west   M4     ``coef_data[119:0]``                            y 0.060 to 34.332
   north  M5     ``scan_en``, ``scan_in[1:0]``, ``lane_rst_n``,  x 2.028 to 2.940
                 ``in_valid``, ``win_offset[1:0]``
   north  M5     ``win_data[239:0]``                             x 3.084 to 38.892
   north  M5     ``clk_lane``                                    x 22.476
   north  M5     ``smp_valid``, ``smp_data[23:0]``               x 39.036 to 42.636
   north  M5     ``scan_out[1:0]``                               x 42.780 and 42.924
   ====== ====== =============================================== ============================

``clk_lane`` lies between two ``win_data`` pins. The lane has 395 signal
pins, 120 on the west edge and 275 on the north edge.

4. Clocks
=========

4.1 Clock inputs and tree
-------------------------

The block needs the clocks below. The lane clocks are made inside the block
and are not seen at the ports.

.. list-table:: Clock inputs
   :header-rows: 1
   :widths: 16 14 30 40

   * - Port
     - Frequency
     - Source
     - Requirement
   * - ``clk_core``
     - 1.0 GHz
     - payload PLL, DAC rate over eight
     - the chip's jitter fits the clock uncertainty of Gahnite-RRC
       specification, section 4.1
   * - ``clk_sym``
     - 625 MHz
     - framer, asynchronous to ``clk_core``
     - as for ``clk_core``
   * - ``scan_clk``
     - 100 MHz
     - tester
     - used only with ``test_mode`` at 1

``clk_core`` enters on the south edge under the middle of the lane array
(x 290.460) and reaches the test clock mux ``u_clk_mux_core`` in the spine
above it, at x 289.764 (run T26). ``clk_sym`` enters on the west edge
beside the FIFO macros and passes ``u_clk_mux_sym``, which stands just east
of them. Behind the core mux, the eight root gates ``u_root_gate_0`` to
``u_root_gate_7`` stand in the spine, each within
1.4 um of the ``clk_lane`` pin of its lane, and drive the generated clocks
``clk_lane0`` to ``clk_lane7``. On the final layout of run T26 the gates of
lanes 2 and 6 are ``ICGx3_ASAP7_75t_R`` and the others
``ICGx2_ASAP7_75t_R``. Their enable is a register of the dwell sequencer,
which opens them for a dwell and closes them once the lane pipelines have
emptied. They are held open while
``rst_core_n`` is asserted, and through their test enable (``scan_en``) in
shift mode. Each root gate's delay lies inside its lane's branch of the
skew schedule, so the lane registers are clocked at offset 0.

4.2 Arrivals
------------

The insertion delay of ``clk_core`` must not exceed 600 ps at SS, the figure
that matches the serializer. The table gives the arrivals on the final
layout of run T26, from the arrival tables that the views stage writes for
the skew schedule. They take the latest rising arrival at each clock pin,
with the SDC's driving cell on the clock port and without the on-chip
variation derates. A lane counts as the arrival at its ``clk_lane`` pin
plus the lane's own mean delay from its timing view.

.. table:: Clock arrivals of ``clk_core``, run T26

   ============================================================ ========= =========
   Clock pins                                                   SS (ps)   FF (ps)
   ============================================================ ========= =========
   ordinary registers, mean (the reference of the schedule)     546.6     320.3
   output registers of ``smp_data`` and ``smp_valid``, mean     551.3     311.7
   lane registers, mean                                         545.4     298.6
   accumulator registers, mean                                  488.3     277.7
   coefficient banks and beam table, mean                       444.0     239.0
   latest clock pin (``restore_step[18]``)                      598.9     356.6
   ============================================================ ========= =========

The project's clock report, which takes each clock pin midway between its
early and late arrival with the derates on, as sign-off does, gives 581.8 ps
at the same pin at SS (run T26). Against the mean of the ordinary registers
every group of the skew schedule lies within 15 ps of its offset at SS in
run T26. The lanes lie at -6.5 to +4.0 ps against offset 0, the
accumulator registers at -59.3 to -57.0 ps against -60 ps, and the
coefficient banks at -106.6 to -96.0 ps and the beam table at -106.8 ps
against -100 ps. The schedule table of the hand-off gives every group at
SS and FF.

The chip balances the serializer's clock against the output registers. The
port budgets count from the registers at the ports, whose mean arrival in
sign-off (run T26) is 530.0 ps at SS and 310.8 ps at FF for ``clk_core``,
and 275.6 ps and 145.3 ps for ``clk_sym``. Inside the lane the clock reaches
the port registers after 170.3 ps at SS and 90.3 ps at FF on average,
counted from the driver that sign-off puts on ``clk_lane`` (run L5). Every
port register lies within 50 ps of the mean of its clock at every corner.
The farthest in run T26 is the output register of ``smp_data[114]``,
27.1 ps after the mean at SS, 22.9 ps after it at TT and 17.6 ps after it
at FF. For ``clk_sym`` the farthest lies 1.3 ps from the mean.

4.3 Skew schedule
-----------------

The skew schedule table (``runs/top_t26_skew_schedule.txt``, written by
``scripts/skew_schedule.py`` from the final layout's clock arrivals) gives
each group of Gahnite-RRC specification, section 6.3, with its intended
offset, its measured offset at SS and FF, the criterion by which it is
judged and its verdict. Offsets count from the mean arrival at the ordinary
registers, with the window registers and gearbox pointer included, and a
lane counts as the arrival at its ``clk_lane`` pin plus the lane's own tree
delay. A group passes when it lies within 15 ps of its offset at SS; the FF
figures are given only, because the offsets scale with the tree's delay.

The coefficient banks, the beam table and the accumulator registers are
clocked early on purpose and are left out of the skew check outside the
schedule, so every one of their clock pins is held to 15 ps of its offset.
The FIFO read clocks and the lanes are judged by every pin too, because
each macro pin and each lane is placed by a branch of its own. The window,
output and ordinary registers stay at offset 0 on many leaves, so their
spread is skew outside the schedule, which is held to 100 ps in each domain
(73.3 ps for ``clk_core`` in run T26). Only their mean is held to 15 ps, and
the table names their earliest and latest register. In run T26 the window
registers lie between -22.8 and +43.3 ps around a mean of -9.3 ps, and the
output registers between -4.3 and +22.6 ps around +4.7 ps.

The table also gives the separation on the select path of Gahnite-RRC
specification, section 6.2, from the accumulator registers to the shift
register (``u_phase_acc.shift_q``), which the schedule plans at 60 ps, with
the earliest shift register named. The specification sets no limit on this
separation and sign-off checks the path's setup, so the table gives it as
a figure without a verdict. The window registers and the gearbox pointer
are fed by the shift register and count with the ordinary registers.

5. Resets
=========

``rst_core_n`` and ``rst_sym_n`` are active low and may be asserted at any
time and in any phase of either clock. Each is asserted asynchronously and
released through its reset synchronizer (``rrc_reset_sync``) at the third
edge of its own clock after the input rises. Each must stay low for at least its
minimum length, which Gahnite-RRC interface, section 2.2, gives with its
effect, and both clocks must run during and after every reset. After
power-up both resets are asserted together, as in every test of the block.
A reset of one domain alone also resets both sides of the input FIFO,
through the handshake of Gahnite-RRC interface, section 2.3. The lanes'
reset ``lane_rst_n`` is made inside the block from ``rst_core_n`` and is
not a port.

Inside the block each reset input reaches only its synchronizer, and the
SDC bounds that path to 1.0 ns without a hold check. In shift mode both
resets are held released.

6. Power
========

The block has one supply net (``VDD``) and one ground net (``VSS``). The
grid of each level is given below (runs T26 and L5). Widths and pitches
are those of each net's straps, and the straps of the two nets alternate.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 52 36

   * - Level
     - Rails and straps
     - Supply pins
   * - lane
     - M1 and M2 rails 0.018 um wide under every row, and 8 ``VDD`` and
       8 ``VSS`` straps on M5, 0.120 um wide at a pitch of 5.4 um
     - the M5 straps, ``VDD`` from x 1.572 um and ``VSS`` from x 1.380 um,
       each from y 0.52 to 83.45 um
   * - top
     - M1 and M2 rails 0.018 um wide under every row, M5 straps 0.120 um
       wide and M6 straps 0.288 um wide, both at a pitch of 5.4 um, and M7
       straps 0.544 um wide at a pitch of 10.8 um. Each lane has M6 straps
       of its own, of the same width and pitch, with a ``VSS`` and a
       ``VDD`` strap 0.192 um either side of its centre row, and the
       core's M6 straps stop 0.53 to 4.46 um short of the lanes. The M6
       and M7 straps cross every lane and SRAM, and the M5 straps cross the
       SRAMs and stop 1.01 to 1.50 um short of the lanes.
     - 40 ``VDD`` straps from x 4.864 um and 40 ``VSS`` straps from x
       4.160 um, every 10.8 um on M7, each from y 2.151 to 216.819 um

Each lane joins the top's grid through its own M6 straps, which cross its
M5 straps and join the M7 straps, and the SRAMs' M4 supply pins join the
top's M5 straps. The chip joins the block's M7
straps from above. The static drop limit of 3% per rail is shared between
the levels, because a lane's drop adds to the top's at its M6 connection.
The whole 3% is spent inside the block, so the chip's grid must hold the
nominal supply at the block's M7 straps, and any drop in the chip's grid
adds to the block's. The table gives each level's share and the drop that
sign-off measured.

.. table:: Static IR drop

   ======= ====== ======== ======== ================
   Level   Share  VDD      VSS      Run
   ======= ====== ======== ======== ================
   lane    1.0%   0.44%    0.41%    L5
   top     2.0%   1.37%    1.30%    T26, estimate
   ======= ====== ======== ======== ================

The top's figures are estimates, because they rest on the macro powers of
Gahnite-RRC specification, section 10.1. With no dwell active the block's
standard-cell power is 7.28% of its full-load figure, 8.12 of 111.54 mW,
measured flat by the idle-ratio script on the final netlists of runs T26
and L5 with the activity of the workload and idle testbench runs.

7. Port budgets
===============

The chip's share of each port path is the budget of Gahnite-RRC
specification, section 7.1, counted from the clock arrival at the block's
port registers. The hand-off SDC files carry these budgets with their
reference pins resolved. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with a 10 fF load, so a weaker driver or a larger load
must be timed by the chip with the block's timing model. ``sf_time``
advances by one in every ``clk_core`` cycle, except where the payload
reloads it (Gahnite-RRC interface, section 5.1).

8. Paths the chip must not time
===============================

The paths below are not timed as ordinary paths. Inside the block they
carry the exceptions of its SDC, and a flat timing run of the chip takes
them over from the hand-off SDC as they stand.

.. list-table:: Crossings and static signals
   :header-rows: 1
   :widths: 24 36 40

   * - Between
     - In the chip
     - Inside the block
   * - ``clk_sym`` and ``clk_core``
     - asynchronous clocks, with no path timed between them
     - the FIFO's Gray pointers, the FIFO reset flags, the reset bridge and
       the packet-drop toggle, each bounded to 1.0 ns without a hold check
       (Gahnite-RRC specification, section 4.3)
   * - ``rst_core_n``, ``rst_sym_n`` and any clock
     - asynchronous inputs, not timed against a clock
     - bounded to 1.0 ns into their synchronizers, without a removal check
   * - ``scan_clk`` and the functional clocks
     - never active together, because ``test_mode`` is static
     - each mode's SDC defines only its own clocks
   * - ``test_mode``
     - static, 0 in functional operation and 1 in test
     - held by case analysis in both SDC files
   * - the D pins of the synchronizers' first stages, in shift mode
     - no hold check
     - no hold check, because ``scan_en`` holds every scan flop on its scan
       input

The chip times ``s_axis_*`` against ``clk_sym``, and ``sf_time``,
``smp_*`` and ``stat_*`` against ``clk_core``. In shift mode every port is
timed against ``scan_clk``.

9. Keep-outs and halos
======================

The top's LEF obstructs M1 to M7 over the block, so the chip's routing may
cross the block only on M8 and M9. The block keeps its standard cells
2.160 um inside its edge, and its pins lie on the edge itself, on M4 on the
west and east and on M5 on the south. The chip therefore keeps room outside
those three edges to reach the pins. Inside the block the keep-outs below
hold cells and wires out of the channels of the lane array (run T26).

.. list-table:: Keep-outs inside the top
   :header-rows: 1
   :widths: 34 66

   * - Keep-out
     - Where
   * - rows cut short
     - rows stop at least 1.50 um from the sides and 1.03 um from the top
       and bottom of every SRAM and lane
   * - hard placement blockages
     - each lane with the channel between it and its bank (2.880 um), the
       channel between a lane and the next bank (1.040 um), and the two
       FIFO macros with the 1.088 um gap between them
   * - routing blockage on M2
     - the lowest M2 track (0.045 um) along the spine edge of each lane, over
       its whole width,
       where a via would come too close to the lane's M3 obstruction
       (record "Run T10", section 5)
   * - power grid
     - the top's M5 straps and the core's M6 straps stop short of every
       lane, as section 6 gives
   * - macro halos
     - none

The spine between the two rows of the array, 10.824 um high, is the only
channel without a placement blockage. It holds the eight root gates and
the test clock mux of ``clk_core`` (run T26).

10. Configuration before use
============================

The coefficient banks and the beam table have no reset. Before the first
dwell, the chip's start-up sequence must load each bank row and beam entry
that a dwell can use, as Gahnite-RRC interface, section 9, states. A
coefficient packet is applied only while no dwell is active (Gahnite-RRC
interface, section 4), so coefficients are changed between dwells, while
beam entries and descriptors can be sent at any time.

11. Test access
===============

The block has 20 scan chains of SDFH flops. The registers of both clock
domains are on the chains, and every clock gate is open while ``scan_en``
is 1. The six flops of the two reset synchronizers are not scan flops,
because they clear asynchronously.

.. list-table:: Test ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - static, 1 for test. Selects ``scan_clk`` at the ``clk_core`` and
       ``clk_sym`` roots.
   * - ``scan_en``
     - 1 to shift. It is also the test enable of every clock gate, the lane
       root gates included.
   * - ``scan_clk``
     - shift clock, 100 MHz
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - chain n runs from ``scan_in[n]`` to ``scan_out[n]``

The chains are stitched by location at placement. The table gives their
lengths, traced by the scan shift check on the final netlists of runs T26
and L5. An inverting chain gives the complement of its input at its
output.

.. table:: Scan chains

   ========== ====================================== =========== ===========
   Chains     Registers                              Flops each  Inverting
   ========== ====================================== =========== ===========
   0 to 15    lane k holds chains 2k and 2k + 1      1,073       yes
   16         the top's ``clk_sym`` domain           56          no
   17, 18     the top's ``clk_core`` domain          1,142       no
   19         the top's ``clk_core`` domain          1,141       yes
   ========== ====================================== =========== ===========

The chains hold 20,649 flops in all, and the longest takes 1,142 shift
cycles, 11.42 us at 100 MHz. Only the shift mode is timed. Capture cycles,
with ``test_mode`` at 1 and ``scan_en`` at 0, are not a signed-off mode.
