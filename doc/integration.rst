==============================
Gahnite-RRC integration notes
==============================

Gahnite-RRC (module ``gahnite_rrc``) is the root-raised-cosine pulse shaper
of one polarization, a hard block in ASAP7 of about 210,000 placed cells and
11 SRAM macros. The modulator places two instances, one per polarization. The
ports and their behaviour are specified in Gahnite-RRC interface, and the
design, its clocking and its floorplan in Gahnite-RRC specification.

1. Hand-off views
=================

The Makefile writes the views of each level under ``build/rrc_lane/`` and
``build/gahnite_rrc/``. ``make lane-finish`` writes the lane's final
database, DEF, netlist, SPEF and GDS (``7_final.*``), and ``make lane-views``
its LEF and Liberty views from the routed layout into ``views/``. The top's
stages ``top-finish`` and ``top-views`` do the same at the top. The SDC files
are kept under ``constraints/``, one for each level and mode
(``rrc_lane_func.sdc``, ``rrc_lane_shift.sdc``, ``gahnite_rrc_func.sdc`` and
``gahnite_rrc_shift.sdc``). The table lists the views and their state.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 36 18 46

   * - View
     - Levels
     - State
   * - GDS
     - both
     - lane written and signed off; top not yet routed
   * - LEF abstract
     - both
     - lane from the routed layout; top not yet
   * - Liberty timing model, SS and FF
     - both
     - lane from the routed layout with extracted parasitics; top not yet
   * - gate-level netlist with scan
     - both
     - lane written; top not yet
   * - SPEF
     - both
     - lane written; top not yet
   * - SDC, ``func`` and ``shift``
     - both
     - written for both levels
   * - skew schedule table, SS and FF
     - top
     - ``make top-skew-schedule`` once the top is routed

The top is globally routed but not yet detail-routed, so its views do not
exist yet. The lane's views are final for the lane as signed off.

Each Liberty view is written in a session with one corner loaded, from an SDC
without an input driver. The views therefore carry no driver delay, and the
chip times its drivers itself. ASAP7 has one parasitic corner, and each level
has one SPEF. The SDC files take their port references from the
``at_mean_arrival`` procedure of the sign-off installation, so they can be
read as they stand only where that installation is present.

2. Clocks and resets
====================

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
     - the chip's jitter fits in the uncertainty of 30 ps for setup and 8 ps
       for hold
   * - ``clk_sym``
     - 625 MHz
     - framer, asynchronous to ``clk_core``
     - the chip's jitter fits in the uncertainty of 48 ps for setup and 8 ps
       for hold
   * - ``scan_clk``
     - 100 MHz
     - tester
     - used only with ``test_mode`` at 1

The insertion delay of ``clk_core`` to the block's registers is planned at
350 ps at SS and must not exceed 600 ps, which matches the serializer. The
measured figure at SS and FF is in the skew schedule table, and the chip
balances the serializer's clock against it. Both clocks must run during and
after every reset.

``rst_core_n`` and ``rst_sym_n`` may be asserted at any time and in any
phase. Their minimum lengths and their effect are given in Gahnite-RRC
interface, section 2.2. ``test_mode`` is static and must be 0, with
``scan_en`` 0, in functional operation.

3. Power
========

The block has one supply net (``VDD``) and one ground net (``VSS``). The
top's grid reaches M7, and the chip joins the block's M7 straps from above.
The block routes no signal above M7. The static drop limit of 3% per rail is
spent inside the block (1.0% in the lanes and 2.0% in the top's grid), so
the chip's grid must hold the supply at the block's M7 straps, and any drop
in the chip's grid adds to it. The drop is computed with 5 mW per
coefficient bank, 4 mW for the beam table and 2 mW per FIFO macro, 48 mW of
macro power in all.

With no dwell active, the block's standard-cell power must be at most 15% of
its full-load figure. No power figure has been measured yet.

4. Pins
=======

Pin sides follow the data flow, and the north edge has no pins. The
outline is about 2:1 and is fixed at RTL freeze. On the south edge,
``clk_core`` and ``scan_clk`` enter under the middle of the lane array,
below the clock mux in the middle of the spine; the other south pins lie
under the west strip and the array.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Ports
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``clk_sym``, ``rst_sym_n``
   * - east
     - ``smp_data``, ``smp_valid``
   * - south
     - ``sf_time``, ``stat_*``, ``clk_core``, ``rst_core_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - none

5. Constraints from the chip
============================

The block is timed against the port budgets below. Each counts from the
clock edge at the block's registers, taken at their mean arrival. For an
input, the maximum is the latest that the chip may deliver the signal at the
pin, and the signal must not change before the edge. For an output, the
maximum is what the chip's path and its capture setup may take from the pin,
and the chip's capture may need no hold beyond the edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input maximum (ps)
     - Output maximum (ps)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - clk_sym
     - 720
     - .
   * - ``s_axis_tready``
     - clk_sym
     - .
     - 720
   * - ``sf_time``
     - clk_core
     - 500
     - .
   * - ``smp_data``, ``smp_valid``
     - clk_core
     - .
     - 400
   * - other ports, ``func``
     - clk_core
     - 500
     - 500
   * - all ports, ``shift``
     - scan_clk
     - 4,000
     - 4,000

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load. A weaker driver or a larger load must be timed by the chip
with the block's Liberty view. ``sf_time`` must advance by one in every
``clk_core`` cycle (Gahnite-RRC interface, section 1).

6. Configuration before use
===========================

The coefficient banks and the beam table have no reset. Before the first
dwell, the chip's start-up sequence must load each bank row and beam entry
that a dwell can use, as Gahnite-RRC interface, section 9 states. A
coefficient packet is applied only while no dwell is active (Gahnite-RRC
interface, section 4), so coefficients are changed between dwells, while
beam entries and descriptors can be sent at any time.

7. Test access
==============

The block has 20 scan chains of SDFH flops. The registers of both clock
domains are on the chains, and the clock gates are open while ``scan_en`` is
1.

.. list-table:: Test ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - static, 1 for test. Selects ``scan_clk`` at the ``clk_core`` and
       ``clk_sym`` roots and holds the lane root gates open.
   * - ``scan_en``
     - 1 to shift. It is also the test enable of the clock gates.
   * - ``scan_clk``
     - shift clock, 100 MHz
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15
       run through the lanes (lane k holds chains 2k and 2k + 1), and chains
       16 to 19 through the top's own registers.

Only the shift mode is timed. Capture cycles, with ``test_mode`` at 1 and
``scan_en`` at 0, are not a signed-off mode. The chains are stitched by
location at placement, so their lengths are read from the final netlist.
