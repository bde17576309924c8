==============================
Gahnite-RRC specification
==============================

Gahnite-RRC is the root-raised-cosine pulse shaper of one polarization of a
beam-hopping DVB-S2X payload modulator, built in ASAP7 for 1.0 GHz. It takes
APSK symbols and configuration from the framer on a 128-bit AXI4-Stream at
``clk_sym`` and delivers eight complex 12-bit samples in every ``clk_core``
cycle (8 GS/s) for symbol rates of 1.0 to 3.2 GBd. Beams are served in dwells,
and outside a dwell the lanes and their memories stop. Everything seen at the
ports is specified in Gahnite-RRC interface and is not repeated here. Figures
marked planned are estimates that have not yet been measured on a layout.

1. Design and levels
====================

The design has two levels. The module names below are also the names of the
sign-off configurations and of the locked limit files.

.. table:: Levels

   ============== ================= =========== ====================== ==================
   Level          Module            Instances   Own cells, planned     Macros
   ============== ================= =========== ====================== ==================
   lane partition ``rrc_lane``      8, hardened 24,000 each            none
   top            ``gahnite_rrc``   1           16,000                 all 11
   ============== ================= =========== ====================== ==================

The lanes hold 192,000 of the planned 208,000 cells, about 92%, and with taps
and ties the design has about 210,000 placed cells (planned). The 11 macros
are eight ``fakeram_256x128`` coefficient banks, one ``fakeram7_64x256`` beam
table and two ``fakeregfile_64x64`` FIFO memories.

The parameter ``TAPS`` is the filter span. It is 12, and values from 10 to 12
are accepted. It sets the coefficient word (``TAPS`` x 10 bits, 120 bits of
the 128-bit bank word at 12) and the number of products in the lane
(2 x ``TAPS``, each 8 x 10 bits). It is fixed after the first synthesis at the
value that comes nearest 24,000 lane cells. Throughput does not depend on it.

2. Units and data flow
======================

Data move from west to east. Beats enter a two-clock FIFO, the parser decodes
them, and symbol beats fill the gearbox, which feeds the 15-symbol window. In
every cycle the phase accumulator advances by 8 x step, shifts the window by
its integer carry and gives each lane its window offset and its phase. The
phase addresses the lane's coefficient bank. The top delays the window and
offsets by the bank's read latency, and the input registers of a lane capture
the coefficient word, window and offset of one sample cycle together. The lane
multiplies, sums, rounds and saturates, and the output registers drive
``smp_data`` on the east edge. Each unit is one module in one file, as listed
below.

.. table:: Units

   =================================== ================== ===========================================================
   Unit                                Clock              Function
   =================================== ================== ===========================================================
   ``rrc_axis_fifo``                   clk_sym, clk_core  64 x 128-bit two-clock FIFO on two ``fakeregfile_64x64``,
                                                          Gray pointers through ``rrc_sync``
   ``rrc_parser``                      clk_core           decodes the 8-bit header of each beat, writes coefficient
                                                          rows, beam entries and descriptors, passes symbol beats on
   ``rrc_gearbox``                     clk_core           up to 32 symbols, 0 to 4 released per cycle, holds up to 24
                                                          or 32 of the next dwell's symbols behind the active dwell's
   ``rrc_phase_acc``                   clk_core           24-bit timing fraction and step, window shift, lane offsets
                                                          and phases
   ``rrc_window``                      clk_core           15 symbols (240 flops), shifted by 0 to 4 per cycle
   ``rrc_dwell_seq``                   clk_core           descriptor queue of 8, 48-bit start match against
                                                          ``sf_time``, save, prefetch and restore, lane enables
   ``rrc_beam_table``                  clk_core           wrapper of ``fakeram7_64x256``, one 256-bit entry per beam
   ``rrc_coef_bank``                   clk_core           wrapper of ``fakeram_256x128``, 256 phases, one per lane
   ``rrc_sample_out``                  clk_core           output registers at the east edge
   ``rrc_lane``                        clk_laneK          offset select, 2 x ``TAPS`` products, adder trees, round and
                                                          saturate to 12 bits
   ``rrc_clock_gate``                  .                  wrapper of one ICG cell, used as root gate and local gate
   ``rrc_clock_mux``                   .                  static test clock select
   ``rrc_sync``                        .                  two-stage synchronizer
   ``rrc_reset_sync``                  .                  reset synchronizer, asynchronous assertion
   =================================== ================== ===========================================================

Lane inputs are registered at the lane's first stage, and lane outputs come
straight from registers. Each path across the lane boundary therefore has one
register at each end.

3. Dwell operation
==================

A dwell starts when ``sf_time`` equals the start time of the descriptor at
the head of the queue, and lasts for its length in ``clk_core`` cycles. The
rules for starting, dropping, flushing, saving and restoring are stated in
Gahnite-RRC interface, sections 5 to 7. In brief, symbol intake stops F cycles
before the end, the window then fills with zeros so the pulse tails are sent,
and the state of the last intake cycle is saved to the beam's entry. After the
save the beam table serves the next descriptor's prefetch into a shadow
register, so a start needs no table access. The next dwell's symbols enter the
gearbox behind the active dwell's as soon as its beats reach the FIFO head
and fit, so a dwell that starts right behind another begins with up to 24
or 32 symbols, as one after a gap does (Gahnite-RRC interface, section 6.4).

The start latency limit is 16 cycles, and the design takes 14. The pipeline
below counts ``clk_core`` edges after the cycle in which ``sf_time`` shows the
start time.

.. table:: Dwell start pipeline

   ======== ===================================================================
   Edge     Step
   ======== ===================================================================
   1        ``sf_time`` input register
   2        start match registered
   3        window, phase and step restored from the shadow, root gates enabled
   4        lane offset and phase registered, bank address presented
   5        bank read, address captured by the macro
   6        lane input registers take the coefficient word, window and offset
   7 to 13  lane select, two product stages, three adder stages, round and
            saturate
   14       top output register, ``smp_valid`` high at the port
   ======== ===================================================================

The two spare edges are kept for a repeater stage on the long east-west
routes.

4. Clocks and modes
===================

4.1 Clocks
----------

Each clock below is named exactly so in the SDC and in the sign-off
configuration. A lane clock is a generated clock at the output of its root
gate in the spine.

.. table:: Clocks

   ============================== ========= ================== ================= ======= ======
   Clock                          Period    Source             Relation          Setup   Hold
   ============================== ========= ================== ================= ======= ======
   ``clk_core``                   1.000 ns  port, payload PLL  reference         30 ps   8 ps
   ``clk_lane0`` to ``clk_lane7`` 1.000 ns  lane K root gate   synchronous       30 ps   8 ps
   ``clk_sym``                    1.600 ns  port, framer       asynchronous      48 ps   8 ps
   ``scan_clk``                   10.0 ns   port               shift mode only   48 ps   8 ps
   ============================== ========= ================== ================= ======= ======

The last two columns give the clock uncertainty for setup and for hold.

In the lane's constraints the clock on ``clk_lane`` is named
``clk_lane`` in ``func`` and ``scan_clk`` in ``shift``.

4.2 Modes
---------

Two modes are timed, as below.

.. table:: Modes

   ========= ============= =========== =================================================
   Mode      ``test_mode`` ``scan_en`` Clocking
   ========= ============= =========== =================================================
   ``func``  0             0           ``clk_core``, lane clocks and ``clk_sym``
   ``shift`` 1             1           ``scan_clk`` at the ``clk_core`` and ``clk_sym``
                                       roots through the test clock muxes, root gates
                                       open through their test enable
   ========= ============= =========== =================================================

4.3 Crossings
-------------

Only the signals below cross between ``clk_sym`` and ``clk_core``. Each is
bounded by ``set_max_delay 1.0 ns -ignore_clock_latency`` with its hold check
removed, so the bits of one Gray pointer land within one ``clk_core`` period
of each other and the synchronizer sees at most one changing bit.

.. table:: Clock-domain crossings

   ================================= =================== ===================================
   Signal                            Direction           Scheme
   ================================= =================== ===================================
   published write pointer, Gray     clk_sym to clk_core two-stage ``rrc_sync``
   read pointer, Gray                clk_core to clk_sym two-stage ``rrc_sync``
   FIFO reset request                both directions     two-stage ``rrc_sync``, request and
                                                         acknowledge (interface, section 2.3)
   packet-drop toggle                clk_sym to clk_core toggle through ``rrc_sync``
   ``rst_core_n``, ``rst_sym_n``     asynchronous inputs ``rrc_reset_sync``
   ================================= =================== ===================================

The published write pointer advances by one per ``clk_sym`` cycle towards the
pointer committed at a matching ``s_axis_tlast``, and only its Gray code
crosses (interface, section 3.2).

5. Resets
=========

``rst_core_n`` and ``rst_sym_n`` are asserted asynchronously and released
through ``rrc_reset_sync``, three edges after the input rises. All other
flops are reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. The FIFO is reset on both sides for a reset of either domain, and its
entry and exit are synchronous in each domain through the handshake of
Gahnite-RRC interface, section 2.3. The lane root gates are held open while
``rst_core_n`` is asserted, so the lane pipelines are cleared. ``lane_rst_n``
is driven by a top register and clears the lane's valid and output
registers synchronously. The effect and minimum length of each reset are
given in Gahnite-RRC interface, section 2.2.

6. Timing architecture
======================

6.1 Coefficient path
--------------------

The coefficient word leaves a bank and is captured by the lane's input
registers in the same cycle, after the macro's access time is already spent.
The access time is 218 ps in the macro's only view, which is typical, and is
taken as 240 ps with the 10% derate for a typical-only view. Setup and hold
at the macro pins are 50 ps each. The banks are clocked 100 ps early to pay
for this. The budget below is at SS, relative to the mean clock arrival at the
lane registers.

.. table:: Coefficient path at SS

   ===================================================== ============
   Step                                                  Time (ps)
   ===================================================== ============
   bank clock, scheduled offset                          -100
   access time, 218 ps with 10% derate                   +240
   ``rd_out`` valid at the bank pins                     140
   wire across the gap to ``coef_data``, planned         +20
   ``coef_data`` at the lane pin, planned                160
   lane input budget at ``coef_data``                    300
   margin to the budget                                  140
   lane part, 1,000 - 300 - 30                           670
   ===================================================== ============

Without the offset the word would reach the lane pin at about 260 ps, only
40 ps inside the budget. The early clock also helps the bank inputs. An
address launched at 0 by a top register must be held until
-100 + 50 + 8 = -42 ps at the macro, so the hold check passes by at least
42 ps plus the clock-to-output time. At offset 0 the same input would have to
stay stable until 58 ps after the edge, which costs about five hold buffers
per pin. Setup on the bank inputs has 1,000 - 100 - 50 - 30 = 820 ps. The beam
table is clocked 100 ps early for the same reasons.

6.2 Accumulator carry
---------------------

The carry of the accumulator's advance (0 to 4) selects the shift of the 240
window flops, the 32 flops of the gearbox pointer and the fit decisions
that the gearbox gives the parser. It is registered one cycle ahead, in a 3-bit shift
register beside the accumulator: in a sample cycle the next carry is the
carry of frac + 16 x step less this cycle's, and at the restore it is the
carry of the restored phase plus 8 x step. The select tree then starts at a
flop, and the two adds into the shift register start at the accumulator
registers, which are clocked 60 ps early.

This departs from the select path that the requirements describe, in which
the advance picks the window shift in the cycle it is computed and fans out
to 256 flops. Here the select is a register one cycle ahead of the shift, and
it drives 272 flops (the 240 window flops and the 32 gearbox pointer flops)
and the two fit decisions that the gearbox gives the parser. The add
therefore no longer shares its cycle with the fanout. The gearbox forms
each fit as a sum of its own counts and the offered beat's count, compared
with a constant for every carry value, and the carry only selects among
them, so the parser's ready and the gearbox write follow the select by a
few gates.

.. table:: Carry path at SS

   ======================================================== ============
   Step                                                     Time (ps)
   ======================================================== ============
   accumulator clock, scheduled offset                      -60
   capture at the shift register                            1,000
   setup uncertainty                                        -30
   left for clock-to-output, 28-bit add, 4-bit subtract
   and setup                                                1,030
   ======================================================== ============

The shift register itself is in the ordinary group at offset 0, so the
restore's add into it, from the shadow and the descriptor's step, has
1,000 - 30 = 970 ps. Paths from offset-0 registers into the accumulator
(the restore from the shadow) keep 1,000 - 60 - 30 = 910 ps and gain 60 ps
of hold. Paths the other way, from the accumulator into offset-0 registers
(lane 0's phase register, which copies the upper fraction bits, and the
shift register), lose 60 ps of hold. That hold fixing, at FF, is counted in
the top's hold buffer limit (section 11).

6.3 Skew schedule
-----------------

The clock tree is built to the schedule below. Offsets are relative to the
mean arrival of ``clk_core`` at the top's ordinary registers, which is planned
at 350 ps at SS and must not exceed 600 ps, the insertion that matches the
serializer. An offset is a group's arrival minus that mean, so a negative
offset is an early clock and a positive one a late clock. The schedule
table written from the layout gives its measured offsets with the same
sign. The macros and the accumulator group are on their own branches,
and each root gate's delay is absorbed in its lane's branch to bring the lane
registers to offset 0.

.. list-table:: Skew schedule
   :header-rows: 1
   :widths: 40 26 14 20

   * - Group
     - Clock pins
     - Offset (ps)
     - Arrival at SS (ps), planned
   * - coefficient banks ``u_coef_bank_*``
     - ``clk`` of 8 macros
     - -100
     - 250
   * - beam table ``u_beam_table``
     - ``clk``
     - -100
     - 250
   * - accumulator registers in ``u_phase_acc``
     - about 60 flops
     - -60
     - 290
   * - window registers and gearbox pointer
     - 272 flops
     - 0
     - 350
   * - FIFO read side, parser, gearbox, dwell sequencer, output registers
     - other ``clk_core`` flops, FIFO ``rclk``
     - 0
     - 350
   * - lane registers, through each root gate
     - all lane flops
     - 0
     - 350

After routing each group must lie within 15 ps of its offset at SS, and the
arrivals are also reported at FF, where the offsets scale with the tree's
delay. Outside the scheduled offsets the skew is at most 100 ps in each
domain, ``clk_sym`` included. The table of intended and measured arrivals is
part of the hand-off.

7. Port budgets
===============

7.1 Top
-------

Port budgets count from the mean clock arrival at the registers. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. The minimum delay is
0 on all ports. The table gives each maximum and what is
left inside the block.

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Left inside (ps)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - clk_sym
     - 720
     - .
     - 1,600 - 720 - 48 = 832
   * - ``s_axis_tready``
     - clk_sym
     - .
     - 720
     - 832
   * - ``sf_time``
     - clk_core
     - 500
     - .
     - 1,000 - 500 - 30 = 470
   * - ``smp_data``, ``smp_valid``
     - clk_core
     - .
     - 400
     - 1,000 - 400 - 30 = 570
   * - other ports in ``func``
     - clk_core
     - 500
     - 500
     - 470
   * - all ports in ``shift``
     - scan_clk
     - 4,000
     - 4,000
     - 10,000 - 4,000 - 48 = 5,952

7.2 Lane
--------

The lane's budgets are set from the top's side of each path. The delay at a
lane pin is the top's share of the cycle, and the lane's share is the period
less that delay and the setup uncertainty.

.. list-table:: Lane port budgets in ``func``
   :header-rows: 1
   :widths: 36 8 14 26 16

   * - Ports
     - Dir
     - Delay (ps)
     - Top's side
     - Lane's share (ps)
   * - ``coef_data``
     - in
     - 300
     - bank, about 160 used (section 6.1)
     - 670
   * - ``win_data``, ``win_offset``, ``in_valid``, ``lane_rst_n``
     - in
     - 400
     - spine registers and repeaters
     - 570
   * - ``scan_in``, ``scan_en``
     - in
     - 400
     - spine
     - 570
   * - ``smp_data``, ``smp_valid``, ``scan_out``
     - out
     - 500
     - to the spine registers
     - 470

In ``shift`` the lane ports keep the top's budget of 4,000 ps.

8. Floorplan
============

8.1 Lane
--------

The lane is as tall as its coefficient bank (84 um), which stands beside it.
Its width is set from the expected routed area, the synthesized area with the
scan flops and 20% growth for the clock tree and repair, at 58% utilization.
The table applies this rule to the cell estimate.

.. table:: Lane size from the estimate

   ============================================== ===============
   Item                                           Value
   ============================================== ===============
   synthesized cells, planned                     2,728 um2
   scan flops, SDFH over DFFHQN, planned          175 um2
   growth to the routed area                      x 1.20
   expected routed cells                          3,484 um2
   core at 58%                                    6,006 um2
   width at 84 um height                          71.5 um
   ============================================== ===============

The lane is planned at 65 x 84 um, which the same rule gives for a growth of
9%. Growth from the scan netlist to routing ranges from 8% to 24% on ASAP7
designs of this size, and is larger where timing is missed. The flow applies
the rule to the synthesized netlist. The lane's width, and with it the top
outline, is fixed at RTL freeze.

8.2 Top
-------

The outline is about 2:1. The lanes stand in two rows of four, packed against
each other, with a horizontal spine of at most 12 um between the rows. Each
lane has its bank on its west side at the bank's own height. A row is then
4 x (16.72 + 65) = 327 um long plus the gaps of a few microns between bank and
lane, and the array is 84 + 12 + 84 = 180 um high. The rest of the area lies
in the west and south strips. The table gives the placement of each group.

.. table:: Placement

   ============================= ==============================================================
   Area                          Contents
   ============================= ==============================================================
   lane rows                     ``u_lane_0`` to ``u_lane_7``, each with ``u_coef_bank_K`` on
                                 its west
   spine, at most 12 um          eight root gates beside the ``clk_lane`` pins, the clock
                                 trunk, repeaters of the window, phase and sample buses
   west strip                    FIFO macros by the AXI pins, then parser, gearbox,
                                 accumulator and window at the spine's west end, beam table
                                 beside the window
   south-west                    dwell sequencer by the ``sf_time`` pins
   east strip                    output registers by the ``smp_*`` pins
   ============================= ==============================================================

The bank macros have all their pins on one edge, on M4. The orientations below
turn each bank's read data pins towards the ``coef_data`` pins on its lane's
west edge, across a gap of a few microns, and its address pins towards the
spine. The upper row is mirrored so that the lane pins on its north edge face
the spine as well.

.. table:: Orientations

   =========== ============= ============
   Row         Lanes         Banks
   =========== ============= ============
   lower       R0            MY
   upper       MX            R180
   =========== ============= ============

No channel between a partition and its neighbour is wider than 12 um.

8.3 Utilization
---------------

Utilization is taken on the final layout as OpenROAD reports it. In the lane
it is the standard cells over the core (58%). At the top it is the standard
cells, macros and lane partitions over the core (52%). The top's own cells
alone could not fill 52% of the area that the array leaves free. The
smallest 2:1 outline that holds two rows of 84 um and the spine is
360 x 180 um (64,800 um2), and in it the top's 2,300 um2 of cells would fill
2,300 / 7,860 = 29% of the free area, less in any larger outline. The table
gives the areas at the top with the planned lane.

.. table:: Top area, planned

   ============================= ====== ============== ============
   Item                          Count  Size (um)      Area (um2)
   ============================= ====== ============== ============
   ``rrc_lane``                  8      65 x 84        43,680
   ``fakeram_256x128``           8      16.72 x 84     11,236
   ``fakeram7_64x256``           1      33.25 x 46.8   1,556
   ``fakeregfile_64x64``         2      8.36 x 28      468
   array and macros                                    56,940
   top standard cells            .      .              2,300
   total                                               59,240
   ============================= ====== ============== ============

An outline of 450 x 226 um (101,700 um2) gives 52% with lanes 56 um wide.
With the planned 65 um lane it gives 58%, and 52% needs a core of at least
59,240 / 0.52 = 113,900 um2, about 478 x 239 um at 2:1. The outline is fixed
at RTL freeze from the synthesized areas of both levels, and the floorplan
check holds it to the limit.

9. Routing layers
=================

The lane routes and straps on M1 to M5. The top routes on M1 to M7, and the
buses to and from the lanes (window, phase and samples) run on M6 and M7 over
the lanes. The lane's pins lie on M4 (``coef_data``, west edge) and M5 (all
other pins, north edge).

10. Power
=========

10.1 Grid and static drop
-------------------------

The lane has M1 rails and straps up to M5, with its supply pins on its M5
straps. The top's grid runs from M1 to M7, joins each lane on M6 over the
lane's M5 pins, and reaches the macros' supply pins on M4 through a macro
grid. The static drop limit of 3% per rail is shared as 1.0% in the lane and
2.0% at the top, because a lane's drop adds to the top's at its M6
connection. The drop is computed with the macro powers below.

.. table:: Macro power for the static drop

   ======================= ====== ============ ============
   Macro                   Count  Each (mW)    Total (mW)
   ======================= ====== ============ ============
   ``fakeram_256x128``     8      5            40
   ``fakeram7_64x256``     1      4            4
   ``fakeregfile_64x64``   2      2            4
   all macros                                  48
   ======================= ====== ============ ============

10.2 Idle power
---------------

With no dwell active the standard-cell power must be at most 15% of its
full-load figure. The lanes hold about 92% of the cells, and their root gates
close once their pipelines are empty. All macros have ``ce_in`` low. Local
clock gates stop the window, accumulator, gearbox, shadow, descriptor queue
and output registers. The dwell sequencer and the ``sf_time`` register keep
running, because they must see the next start.

The enable of the root gates is a register of the dwell sequencer. For a
dwell of L sample cycles it rises at edge 3 and falls at edge L + 13,
counted as in the dwell start pipeline of section 3, so that it stays high
for ten cycles after the last sample cycle while the lane output registers
clear. Each gate's latch takes the enable in the low phase of the cycle, so
every lane clock gives edges 4 to L + 13. The last of them, 11 edges after
the last sample cycle, sends the last sample to the port, and a lane clock
gives no edge while no dwell is active. While ``rst_core_n`` is asserted the
root gates are open, from the second ``clk_core`` edge after it falls to the
fourth after its release, which covers the three edges of the reset
synchronizer. With ``scan_en`` at 1 every lane clock follows ``scan_clk``.

The top-level power check counts each hardened lane at its full-load figure,
and an idle run at the top would read about 90%. The ratio is therefore
measured flat by the idle-ratio script, from the top and the eight lane
netlists with their parasitics and the activity of the idle and the workload
testbench runs.

11. Cell use
============

Flops and the clock tree are RVT and logic is LVT. SLVT is released only to
setup repair. Hold buffers are counted as a share of the level's standard-cell
area. The limits are below.

.. table:: Cell use limits

   ============================================ ============ ============
   Limit                                        Lane         Top
   ============================================ ============ ============
   SLVT cells, share of cells                   at most 35%  at most 35%
   hold buffers, share of cell area             under 8%     under 10%
   ============================================ ============ ============

12. Scan
========

All flops are SDFH scan flops, swapped in after the floorplan and stitched
by location after global placement. There are 20 chains, as below.

.. table:: Scan chains

   ============ ================================================================
   Chains       Registers
   ============ ================================================================
   0 to 15      lane k holds chains 2k and 2k + 1 on its ``scan_in[1:0]``
   16 to 19     the top's own registers
   ============ ================================================================

``scan_en`` is the scan enable of the flops and the test enable of the clock
gates. No chain ends on the first stage of a synchronizer, to avoid a
metastable value at a scan output.

13. Targets
===========

The table lists the targets of the design and the check that measures each.
``signoff`` is the project's sign-off command, run on each level. The other
checks are the project's own scripts in ``scripts/``, run by make.

.. list-table:: Targets and checks
   :header-rows: 1
   :widths: 38 22 40

   * - Target
     - Limit
     - Check
   * - setup at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, in
       ``func`` and ``shift``
     - slack 0 or more
     - ``signoff``: slack, corners, parasitics
   * - clock uncertainty
     - section 4.1
     - ``signoff``: sdc
   * - port budgets, drivers and loads
     - section 7
     - ``signoff``: sdc, and clocks for the port registers' arrivals
   * - crossings bounded
     - 1.0 ns
     - ``signoff``: crossings, constrained
   * - skew schedule after routing
     - 15 ps of each offset at SS, reported at FF
     - ``scripts/skew_schedule.py``
   * - skew outside the scheduled offsets
     - 100 ps per domain
     - ``scripts/clock_report.py``
   * - insertion delay
     - at most 600 ps
     - ``scripts/clock_report.py``
   * - hold buffers
     - under 8% lane, 10% top
     - ``scripts/cell_use.py``
   * - SLVT cells
     - at most 35%
     - ``scripts/cell_use.py``
   * - idle standard-cell power
     - at most 15% of full load
     - ``scripts/idle_ratio.py``
   * - lane clocks in dwells, idle, reset and scan shift
     - section 10.2
     - ``scripts/root_gate_sim.py``, on the RTL and the final netlists
   * - throughput
     - 8 GS/s
     - ``signoff``: goals, from the workload testbench run
   * - dwell start to first sample
     - at most 16 cycles
     - ``signoff``: goals, from the testbench
   * - no underrun in the workload
     - 0 cycles
     - ``signoff``: goals, from the testbench
   * - utilization
     - 58% lane, 52% top, each within 3 points
     - floorplan check in CI, and ``scripts/floorplan_figures.py`` on the
       final layout
   * - channels between partitions
     - at most 12 um
     - ``scripts/floorplan_figures.py``, and the floor plan script stops on a
       wider channel
   * - outline and pin sides
     - about 2:1, section 8.2, and Gahnite-RRC integration notes
     - floorplan check in CI
   * - routing layers
     - M1 to M5 lane, M1 to M7 top
     - ``signoff``: routing, and the floorplan check in CI
   * - static drop per rail, with the macro powers of section 10.1
     - 1.0% lane, 2.0% top
     - ``signoff``: grid, ir
   * - scan chains complete
     - 20 chains
     - floorplan check in CI, and ``scripts/scan_shift_sim.py``
   * - control outputs after reset
     - none unknown
     - ``scripts/four_state_sim.py`` (Icarus)
   * - timing across the hierarchy
     - slack 0 or more
     - ``scripts/flat_timing.tcl``
   * - both levels signed off
     - SIGNOFF PASS
     - ``signoff``: levels, at the top
