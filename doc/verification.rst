==============================
Gahnite-RRC verification
==============================

The top-level testbench ``gahnite_rrc_tb`` (``tb/gahnite_rrc_tb.sv``) drives
``gahnite_rrc`` at its ports only and checks it against the reference model
``model/rrc_model.py``, which is written from Gahnite-RRC interface. The lane
partition has its own testbench, ``rrc_lane_tb``, which computes the expected
sums itself. Both run under Verilator in the ``bench``, ``coverage`` and
``mutants`` checks of ``signoff``.

1. Top-level testbench
======================

``model/make_cases.py`` writes the vectors of each run to ``tests/cases``.
Every run starts with the common configuration, five coefficient packets that
fill all eight banks, and then replays its own beats, resets and expected
dwells. The testbench offers each beat on ``clk_sym`` and holds it until
``s_axis_tready`` takes it, drives ``sf_time`` and the resets on
``clk_core``, and checks the following in every ``clk_core`` cycle.

- ``smp_valid`` and ``smp_data`` equal the model's samples, and both are 0
  outside the sample cycles.
- ``stat_dwell_active`` and ``stat_beam`` follow each dwell.
- The pulses of each event flag, counted over each segment of the run, lie
  within the model's bounds.
- ``s_axis_tready`` obeys the reset rules of Gahnite-RRC interface, section
  2.2, including its rise within 16 ``clk_sym`` cycles of the release.
- Every output is 0 in ``rst_core_n`` and for two cycles after it.

The generator runs the model under six timings that the interface leaves
open (``clk_sym`` phase, synchronizer delays, parser delay) and refuses a
vector whose samples or event counts depend on them. The ``+seed`` plusarg of
a run sets the ``clk_sym`` phase. The table lists the twelve runs, which take
about 0.4 s of simulation together.

.. list-table:: Runs of the top-level testbench
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``workload``
     - one dwell of 800 cycles at 3.2 GBd with 32APSK symbols at the framer's
       full rate, which gives the sample rate, the start latency, the underrun
       count and the activity for power
   * - ``idle``
     - configuration and two beam entries, then 2,500 cycles with no dwell
       in which every output stays 0
   * - ``rate_1g0``, ``rate_2g0``
     - four dwells at 1.0 and 2.0 GBd, with one beam coming back after
       another (A, B, A), beats of random size, and symbols of any 8-bit
       value, -128 included
   * - ``hops``
     - back-to-back dwells at 3.2 GBd, a beam that follows itself, the
       shortest dwell between two of one beam, a surplus beat of an ended
       dwell and an entry write after the prefetch, then a chain of five
       dwells at 1.0 GBd in which an entry write meets a save
   * - ``config``
     - packets of the wrong length, a header of 0, ``s_axis_tlast`` early and
       late, a second coefficient set with rows that saturate both ways,
       coefficient packets in mid-dwell and inside the start guard, and entry
       writes to the active, an idle and the next beam
   * - ``descriptors``
     - starts across the 48-bit wrap, late, close, out-of-range, overlapping
       and queue-full descriptors, then eight queued descriptors that all
       start, back to back
   * - ``reset_core +seed=1``
     - ``rst_core_n`` for 8 cycles in mid-dwell and in mid-packet, with the
       rest of the cut packet sent right after the release
   * - ``reset_sym +seed=2``
     - ``rst_sym_n`` in mid-dwell and in mid-packet, with the dwell running
       on to its end on the symbols already in the gearbox
   * - ``reset_min +seed=1`` to ``+seed=3``
     - resets of minimum length in each domain alone and in both, at 22
       offsets against a transfer, at three ``clk_sym`` phases

The self-tests in ``model/test_model.py`` check that the committed vectors
match the generator. They also check that the rate runs contain every bit
pattern of the symbols, that the eight queued descriptors all start, and that
each dwell of the entry chain restores the last write to its beam.

2. Lane testbench
=================

``rrc_lane_tb`` drives the lane's input registers directly and compares each
sample with its own complex 12-tap sum, rounded and saturated. Its runs are
``random`` (seeds 1 and 2), ``saturate``, ``targets`` (sums at the rounding
and saturation edges), ``offsets`` and ``reset``.

3. Mutant results
=================

The table gives the result of the last runs of the ``mutants`` check, with
the folder that holds each run.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 22 22 26 14

   * - Level
     - Run folder
     - Drawn over all modules
     - Control logic
     - Survivors
   * - ``gahnite_rrc``
     - ``build/so_top_mut2``
     - 28 of 30 (1 set aside)
     - 20 of 20 (1 proved equivalent)
     - 2
   * - ``rrc_lane``
     - ``build/so_lane_mut2``
     - 30 of 30
     - 13 of 13
     - 0

Line and branch coverage of the top are 99.2% and 98.1%, and of the lane
100%. The four faults that survived the previous draw at the top are now
caught. A Booth digit of a lane 0 tap that no 32APSK point selects is caught
by ``rate_2g0``, two faults on the sixth entry of the descriptor queue by
``descriptors``, and a beam entry assembled wrongly when its write waits
behind a save by ``hops``.

4. Survivors
============

No legal sequence at the ports shows either survivor, for the reasons
below.

.. list-table:: Survivors that no port sequence reaches
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``rtl/rrc_sync.sv:17``, the core side's copy of the symbol side's
       FIFO reset flag inverted
     - The core side then waits for the symbol side to leave its FIFO reset
       before it leaves its own, instead of leaving once it has seen the
       symbol side in reset. A reset of at least its minimum length outlasts
       the round trip of the two flags (about 8 ns), so both sides are in
       FIFO reset together as before. No pointer moves early and no beat is
       lost or replayed. The only effect is that ``s_axis_tready`` rises 2 to
       4 ``clk_sym`` cycles later. With the reset runs repeated at all nine
       ``clk_sym`` phases of the testbench it rose after at most 10 cycles,
       inside the 16 that Gahnite-RRC interface, section 2.2, allows.
   * - ``rtl/rrc_clock_gate.sv:13``, the test enable of lane 1's root gate
       inverted
     - With ``scan_en`` at 0 the root gate of lane 1 stays open. Whenever the
       gate would be closed the lane's valid pipeline is empty and its sample
       register holds 0, and a lane that keeps running with ``in_valid`` at 0
       keeps both so. Its other registers reach no port. In scan shift the
       gate would follow the dwell enable, which shows only on lane 1's scan
       chains, and these exist only in the netlist after scan insertion. The
       cost is idle power, which the idle-ratio measurement sees.
