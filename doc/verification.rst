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
  2.2, and rises inside the window of section 2.3 for the reset released
  last. The testbench releases ``rst_core_n`` at a falling ``clk_core`` edge,
  so that row of the window applies, and it takes every synchronizer to
  resolve at its first edge. That is exact in a zero-delay simulation, in
  which ``clk_sym`` edges never meet ``clk_core`` edges, so the window needs
  no margin.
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
       dwells at 1.0 GBd in which an entry write meets a save, then the
       gearbox cases (table below)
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
       rest of the cut packet offered from two cycles before the release
   * - ``reset_sym +seed=2``
     - ``rst_sym_n`` in mid-dwell and in mid-packet, with the dwell running
       on to its end on the symbols already in the gearbox
   * - ``reset_min +seed=1`` to ``+seed=3``
     - resets of minimum length in each domain alone and in both, at 22
       offsets against a transfer, at three ``clk_sym`` phases

The last part of ``hops`` holds the gearbox to its margin at 3.2 GBd (step
6,710,886) and to its limit before a start. Its symbol beats carry six
symbols (a dwell's last beat the rest), and the framer sends each dwell's
beats right behind its descriptor, so the FIFO stays full and the parser
reads one beat per cycle. The event counts of this part are taken in four
segments, from cycles 1700, 2164, 2624 and 3044, and each expects no
``stat_underrun`` and no ``stat_beat_drop``. The model judges a beat's fit
as the design does, against the gearbox level after the cycle's restore,
move or discard (Gahnite-RRC interface, section 6.4), and against 16
symbols outside a dwell's moves and 32 during them.

The table gives the dwells, with c the cycle of section 5.2 of Gahnite-RRC
interface, and the rule whose earlier form each one fails. Each earlier
form was planted alone in a copy of ``rtl/rrc_gearbox.sv``, and the table
gives the first failing sample of each dwell in ``hops``. No other run
fails with any of them.

.. list-table:: Gearbox cases of the hops run
   :header-rows: 1
   :widths: 8 10 8 40 34

   * - Beam
     - c
     - Length
     - Content
     - Fails with
   * - 0
     - 2000
     - 64
     - restored phase 0xF5C3, so the first move takes 4 symbols. The
       descriptor is queued 279 cycles ahead with every beat behind it. The
       gearbox holds 12 symbols before the start, and the third beat enters
       in the restore cycle.
     - room counted before the restore: ``dwell 10 sample cycle 2``, cycle
       2016, one underrun
   * - 1
     - 2100
     - 64
     - as beam 0, with the lowest such phase, 0xCCCD. Its descriptor and
       beats wait behind beam 0's.
     - room counted before the restore: ``dwell 11 sample cycle 2``, cycle
       2116, one underrun
   * - 3
     - 2224
     - 400
     - a beam entry packet for beam 45, which no dwell uses, after beat 30
       and after beat 90
     - a 16-symbol gearbox during the moves: ``dwell 12 sample cycle 54``,
       cycle 2292
   * - 4
     - 2624
     - 300
     - starts right behind beam 3, so its gearbox fills only between that
       dwell's save and its own restore. Seven non-symbol beats in a row
       after beat 54 (the entry of beam 2 and the descriptors of the three
       dwells that follow), and eight after beat 118 (two entry packets for
       beam 45).
     - room counted before the restore: ``dwell 13 sample cycle 2``, cycle
       2640. Room counted before the move: ``dwell 13 sample cycle 219``,
       cycle 2857. A 16-symbol gearbox during the moves: ``dwell 13 sample
       cycle 99``, cycle 2737.
   * - 2, 3, 4
     - 2924 to 3004
     - 40 each
     - the three dwells whose descriptors came in the run of seven, at 3.2,
       2.8 and 1.0 GBd
     - beams 3 and 4 restore the states saved by their dwells at 2224 and
       2624, so their samples fail whenever those dwells' do
   * - 5
     - 3164
     - 32
     - 1.0 GBd, 25 symbols, which would fit whole in the gearbox before the
       start. Beam 6's beats follow its own in the FIFO.
     - 32 symbols before the start: beam 5's last beat enters early and all
       six of beam 6's beats are discarded
   * - 6
     - 3196
     - 40
     - 1.0 GBd, right behind beam 5. Its beats wait at the FIFO head until
       beam 5's save.
     - 32 symbols before the start: ``dwell 18 sample cycle 0``, cycle
       3210, with 6 ``stat_beat_drop`` and 25 ``stat_underrun`` pulses from
       cycle 3044

Two rules of section 6.4 change no output in any run. Counted before the
save's discard of a leftover, or before the discard at a head drop, the
room delays a beat by one cycle, and every run passes with either. A port
test of the save would need a beat of the next dwell to enter in the save
cycle itself and to be needed there. The generator varies the end of the
intake by one cycle among its six timings (``release_delay``), so it
refuses such a vector. A head drop outside the intake with a symbol beat
read within three cycles of it is refused by the model for the same
reason. The room check of section 4.1 catches both earlier forms beside the
ports.

The self-tests in ``model/test_model.py`` check that the committed vectors
match the generator. They also check that the rate runs contain every bit
pattern of the symbols, that the eight queued descriptors all start, that
each dwell of the entry chain restores the last write to its beam, that the
fast starts of ``hops`` move 4 symbols first, that its non-symbol beats are
read in consecutive cycles inside the intake with the FIFO full, and that
the short dwell of beam 5 passes with the model's 16-symbol limit before a
start and gives beat drops and underruns with a limit of 32.

2. Lane testbench
=================

``rrc_lane_tb`` drives the lane's input registers directly and compares each
sample with its own complex 12-tap sum, rounded and saturated. Its runs are
``random`` (seeds 1 and 2), ``saturate``, ``targets`` (sums at the rounding
and saturation edges), ``offsets`` and ``reset``. An input is expected back
as a sample eight cycles later unless ``lane_rst_n`` is low in one of those
cycles. The ``reset`` run lowers ``lane_rst_n`` for one to three cycles at
random, about once in 40 cycles, while ``in_valid`` is high in five of six
cycles at random. The ``random`` runs add a one-cycle reset every 997 cycles.

3. Mutants and coverage
=======================

The table gives the mutant results of the sign-off runs.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 18 24 28 14

   * - Level
     - Run
     - Drawn over all modules
     - Control logic
     - Survivors
   * - ``gahnite_rrc``
     - T18, sign-off with commit a62ec4e's testbench (also ``make
       top-function`` at commit 311ab83)
     - 29 of 30 (1 set aside)
     - 20 of 20 (1 proved equivalent)
     - 1
   * - ``gahnite_rrc``
     - ``signoff run --only design,bench,coverage,mutants`` with commit
       4ebccd8's testbench on the RTL of commit 5fab6da
     - 29 of 30 (1 set aside)
     - 19 of 20 (1 proved equivalent)
     - 2
   * - ``rrc_lane``
     - L5
     - 30 of 30
     - 13 of 13
     - 0

Line and branch coverage of the top are 99.2% (388 of 391 lines) and 97.1%
(166 of 171 branches) in the run with commit 4ebccd8's testbench, and of the
lane 100%. The two survivors of that run are mutant 14 (section 4) and
mutant 110, ``remaining_q == 6'd2`` stuck at 1 in the logic of
``u_parser.entry_stage_q`` (``rtl/rrc_parser.sv`` line 138), which no run
tells apart. It survived because the entry write that waited behind a save
in ``hops`` was not the last of its train, and the next packet rewrote the
beam before its restore. The trains are now one packet shorter, so the
waiting write ends the second train, and ``hops`` catches mutant 110 at the
first sample of dwell 7, which restores it. The four faults that survived
an earlier draw at the top are now caught. A Booth digit of a lane 0 tap
that no 32APSK point selects is caught by ``rate_2g0``, two faults on the
sixth entry of the descriptor queue by ``descriptors``, and a beam entry
assembled wrongly when its write waits behind a save by ``hops``.

4. Mutants beyond the ports
===========================

Mutants 3 and 14 of the top survived the testbench of release 1.1 (run T14b,
and ``make top-function`` at commit e90500a). Mutant 3 is caught by the testbench since it holds the rise of
``s_axis_tready`` to the window of Gahnite-RRC interface, section 2.3.
Mutant 14 changes no port in any run, so it still survives the ``mutants``
check. The root gate simulation ``scripts/root_gate_sim.py`` catches it, and
sign-off runs that simulation against it as the fault
``root_gate_test_enable``. The table gives each mutant with the test that
catches it.

.. list-table:: Mutants 3 and 14 and the tests that catch them
   :header-rows: 1
   :widths: 22 42 36

   * - Mutant
     - Effect
     - Caught by
   * - 3, ``rtl/rrc_sync.sv:17``, the core side's copy of the symbol side's
       FIFO reset flag inverted
     - The core side then waits for the symbol side to leave its FIFO reset
       before it leaves its own, instead of leaving once it has seen the
       symbol side in reset. A reset of at least its minimum length outlasts
       the round trip of the two flags (about 8 ns), so both sides are in
       FIFO reset together as before. No pointer moves early and no beat is
       lost or replayed. In the testbench's runs ``s_axis_tready`` rises at
       ``clk_sym`` edge 8 to 10 after the last release, against 5 to 7 without
       the mutant (both from a run of each with the rise printed).
     - the testbench's window check, in every run, because each run starts
       with both resets. ``make top-function`` at commit 311ab83: caught by
       ``rate_2g0`` (``s_axis_tready did not rise by clk_sym edge 6 after
       the release``).
   * - 14, ``rtl/rrc_clock_gate.sv:13``, the test enable of lane 1's root
       gate inverted
     - With ``scan_en`` at 0 the root gate of lane 1 stays open. Whenever the
       gate would be closed the lane's valid pipeline is empty and its sample
       register holds 0, and a lane that keeps running with ``in_valid`` at 0
       keeps both so. Its other registers reach no port. In scan shift the
       gate follows the dwell enable, which shows only on lane 1's scan
       chains. The cost is idle power.
     - ``make top-root-gates`` (RTL) and ``make top-root-gates-netlist``
       (final netlists), which fail on the lane 1 clock running while idle.
       The fault ``root_gate_test_enable`` plants this mutant (lane 1's root
       gate takes the inverted ``scan_en``), and ``signoff run
       signoff/gahnite_rrc.toml --only faults`` gives PASS, 1 of 1 caught.
       With the mutant alone planted in a copy of the RTL, the RTL run fails
       on lane 1 only, whose clock ran at 6,857 of 6,857 idle edges and
       missed 2,200 of 2,200 shift edges. Planted in the final top netlist
       of run T18, it fails the netlist run on lane 1 only,
       at 6,857 of 6,857 idle edges and 1,081 of 2,200 shift edges, since
       the dwell enable register then shifts chain data.

4.1 Gearbox room
----------------

The room that the gearbox offers the parser reaches no port after the
save's discard of a leftover or after the discard at a head drop
(section 1). The room check (``tests/room/gahnite_rrc_room_tb.sv``, run by
``make top-room``) places a checker beside the testbench, which keeps its
own count of the gearbox fill from the gearbox's inputs: beat writes, the
restore, the move, the save and the head-drop discard. In every cycle out
of reset it compares the room offered to the parser with the limit less
the level after that cycle's restore, move or discard, and with 0 where
the level is above the limit. The limit is 32 from the cycle after a
restore up to the save and 16 at any other time (Gahnite-RRC interface,
section 6.4). A mismatch counts as an error of the testbench, so the run
ends with ``BENCH FAIL``. The check cannot stand in sign-off's bench runs,
because the bench may not reach inside the design and gatesim runs it on
a flat netlist.

The check repeats the twelve runs of the testbench and adds one directed
run. No run of the testbench drops a queue head while the gearbox holds
its symbols, because that takes a reload of ``sf_time``, which neither
the model nor the testbench provides. The directed run replays the
``descriptors`` vectors and reloads ``sf_time`` 4,096 cycles forward for
cycle 1290, while beam 8's dwell holds 16 symbols ahead of its start. The
head is dropped in cycle 1292 together with a beat read in that cycle, and
the run ends at cycle 1298, before any output can differ from the
vectors, so only the room check judges it. The table gives the runs in
which a discard empties a gearbox that holds symbols. In the other eleven
runs none does.

.. list-table:: Discards seen by the room check
   :header-rows: 1
   :widths: 34 16 25 25

   * - Run
     - Cycles
     - Leftover discards
     - Head-drop discards
   * - ``hops``
     - 3,268
     - 1 (cycle 1128, 5 symbols, no beat waiting)
     - 0
   * - ``descriptors +head_drop=1290``
     - 1,276
     - 0
     - 1 (cycle 1292, 16 symbols and a beat)
   * - all 13 runs
     - 26,131
     - 1
     - 1

Each earlier form was planted alone in a copy of ``rtl/rrc_gearbox.sv``.
Every run of the testbench passes with either, and the room check fails
with each as the table gives. The faults ``room_before_leftover_discard``
and ``room_before_head_discard`` of ``signoff/gahnite_rrc.toml`` plant them
and run ``make top-room``, and ``signoff run signoff/gahnite_rrc.toml --only
faults`` gives PASS, 3 of 3 caught, with ``root_gate_test_enable``.

.. list-table:: Room counted before a discard
   :header-rows: 1
   :widths: 30 70

   * - Earlier form
     - Room check
   * - before the save's discard of a leftover
     - ``hops`` fails at cycle 1128 (``room offered to the parser 11,
       expected 16, 16 - 0 after the leftover discard of a gearbox of 5``)
   * - before the discard at a head drop
     - the directed run fails at cycle 1292 (``room offered to the parser 0,
       expected 16, 16 - 0 after the head-drop discard of a gearbox of 16``)

5. Verification requirements
============================

The table takes the verification requirements item by item and names the
test, run or check that covers each. Results were read from the full
sign-off report of run T18 for the top, read with the testbench and the
fault of commit a62ec4e (the run that renewed ``runs/signoff.csv``), from
the sign-off report of run L5
for the lane, and from the run records named in the last column. In the
sign-off, ``bench`` runs each testbench on the RTL and ``gatesim`` runs it on
the synthesized and the final netlist.

.. list-table:: Verification requirements and their coverage
   :header-rows: 1
   :widths: 22 50 28

   * - Requirement
     - Covered by
     - Result and record
   * - outcome of a reset of one domain alone, and no transfer taken while
       the logic behind a port is in reset
     - Gahnite-RRC interface, sections 2.2 and 2.3. In every run the top
       testbench fails ``s_axis_tready`` at 1 while ``rst_sym_n`` is low or
       from the third ``clk_sym`` edge of ``rst_core_n`` on, a change of
       ``s_axis_tready`` between ``clk_sym`` edges, and any output that is
       not 0 in ``rst_core_n`` and the two cycles after it. The lane
       testbench expects no sample from an input whose pipeline meets a
       reset.
     - every run passes in ``bench`` and ``gatesim`` at both levels
   * - each reset alone, in mid-traffic
     - ``reset_core`` and ``reset_sym``, each reset alone in mid-dwell and
       in mid-packet. At the lane, ``reset`` and ``random``.
     - pass, ``bench`` and ``gatesim``
   * - an access in the first cycle after each reset ends
     - ``reset_core`` and ``reset_sym`` offer the rest of the cut packet
       before the release and hold it, so its first beat is taken at the
       first ``clk_sym`` edge at which ``s_axis_tready`` is 1 again and is
       then read by the core side. Every run starts with both resets while
       the first configuration beat is offered, so that beat is taken at the
       first edge after the release. At the lane, ``in_valid`` is random in
       the first cycle after a release.
     - pass, ``bench`` and ``gatesim``
   * - each reset's minimum length
     - Gahnite-RRC interface, section 2.2. Every reset of ``reset_min``,
       the mid-run resets of ``reset_core`` and ``reset_sym``, and both
       resets of the four-state run last exactly that length.
     - pass
   * - minimum length, alone and together, in each cycle of a transfer
       between clocks
     - ``reset_min +seed=1`` to ``+seed=3``. A symbol beat of no dwell is
       offered in cycle base, crosses the FIFO and is discarded by the
       parser with one ``stat_beat_drop`` pulse, and a reset of minimum
       length starts k cycles later: ``rst_core_n`` alone for k = 0 to 9,
       ``rst_sym_n`` alone for k = 0 to 6 and both for k = 0 to 4, at
       ``clk_sym`` phases of 0.368, 0.499 and 0.630 ns. For ``rst_core_n``
       alone the offsets span the beat's whole transfer, which ends with the
       drop report eight cycles after the beat is taken. ``rst_sym_n`` moves
       on ``clk_sym`` edges only, so its seven offsets fall in fewer
       distinct cycles.
     - pass, ``bench`` and ``gatesim``. Gaps in section 6.
   * - from a random start state
     - ``gatesim`` runs every run of each testbench on both netlists from
       three random starts and from all ones. Each run begins with both
       resets.
     - 24 of 24 items at the top, 12 of 12 at the lane. The RTL top
       testbench also passes from zeros, ones and five random starts
       (record "Run T10", section 1).
   * - scan shift simulation through every chain
     - ``scripts/scan_shift_sim.py`` on the final netlist. It traces each
       chain from ``scan_in`` to ``scan_out`` through the lanes, checks its
       length and inversion and that no scan flop is left off, and shifts a
       random pattern through all chains at once for 2,178 cycles. The bad
       case ``scan_bad_enable`` ties one flop's scan enable low and must
       fail.
     - The top passes with 20 chains and 20,365 flops (records "Run T11",
       section 4, "Run T13", section 3, "Run T14b", section 3, and "Run T18",
       section 5; run T14
       failed on the ECO's port loop, record "Run T14", section 4). The lane passes with 2 chains and 2,146 flops, and its bad
       case fails (lane checks of run L5, record "Run L5").
   * - four-state simulation, no control output unknown after reset
     - ``scripts/four_state_sim.py`` (Icarus) on the RTL of each level.
       Every input and register starts unknown, both resets are held for
       their minimum length, and a configuration, one dwell and bad packets
       follow. ``smp_valid``, every ``stat_*`` output and ``s_axis_tready``
       must be known from the first edge in reset on. The bad case
       ``four_state_bad_reset.patch`` leaves ``active_q`` out of the reset
       and must fail.
     - The top passes, and its bad case fails (record "Run T11", section
       4, and the make runs of releases 1.0 and 1.1 and of run T18, records
       "Release 1.0: the run", "Release 1.1: the run" and "Run T18"). The
       lane passes (lane
       checks of run L5).
   * - idle standard-cell power, lane clocks stopped while idle
     - ``scripts/root_gate_sim.py`` on the RTL (``make top-root-gates``) and
       on the final netlists (``make top-root-gates-netlist``). A wrapper of
       the top testbench counts every lane's clock edges in the runs
       ``workload``, ``idle``, ``hops``, ``descriptors`` and ``reset_core``
       against Gahnite-RRC specification, section 10.2, and then applies
       both resets on ``scan_clk`` and shifts for 2,200 cycles with random
       scan inputs. The fault ``root_gate_test_enable`` must fail it.
     - RTL: pass, each lane running at 4,149 judged edges and stopped at
       7,229 with the vectors of commit 4ebccd8. The fault is caught
       (section 4). Final netlists of run T18: pass with the counts of the
       earlier ``hops`` (3,025 and 6,857, commit e023523) in 7 min 46 s, and
       fail with lane 1's test enable inverted in the netlist.
   * - mutants
     - ``signoff`` ``mutants`` at each level (section 3)
     - pass at both levels. At the top, mutant 14 survives and the root
       gate simulation catches it (section 4). With commit 4ebccd8's
       testbench mutant 110 of the control logic also survives (section 3).

   * - line and branch coverage of at least 90%
     - ``signoff`` ``coverage`` over the runs of each testbench
     - top 99.2% of lines and 97.1% of branches, lane 100%
   * - a sustained workload for throughput and power activity
     - ``workload``. Its activity drives the sign-off power check and the
       idle ratio.
     - 8.000 GS/s, no underrun, dwell start in 14 cycles (sign-off goals
       of run T18)
   * - timing across the hierarchy
     - ``scripts/flat_timing.tcl``, both modes at SS and FF
     - run T18 (record "Run T18", section 5): all four sessions pass,
       func setup +22.3 ps at SS, hold +35.7 ps at SS and +6.2 ps at FF
       in both modes. Runs T12 to T17 are in their records; run T13
       failed func setup at SS by 0.1 ps and run T16b shift hold at SS
       by 17.7 ps. ``scripts/lane_view_compare.tcl`` compares the lane
       views with flat timing on the same layout (Gahnite-RRC
       integration notes, section 2.1).
   * - SBY or EQY proof of a 64-bit sum
     - none. The project has no formal proof of its own, and equivalence
       is checked by ``signoff``.
     - not applicable

6. Gaps
=======

The items below are not covered, or only in part.

- Both resets together are applied at offsets 0 to 4 only, against 0 to 9
  for ``rst_core_n`` alone, so a combined reset in the later cycles of a
  beat's transfer (the FIFO read, the head register and the parser) is not
  tested.
- Only the path of a beat from the interface to the parser is swept cycle
  by cycle. No run places a reset in each cycle of the read pointer's return
  while the FIFO is full, or of the crossing of the drop toggle.
- Every run asserts both resets at cycle 0, so no run starts from a random
  state with one reset alone.
- ``lane_rst_n`` has no minimum length in the specification. The lane
  testbench uses resets of one to three cycles, and its first access after
  a release is random, not forced.
- No run reloads ``sf_time``, so the outcomes of a reload (Gahnite-RRC
  interface, sections 5.1 and 7.2) are not tested.
- The testbench does not check ``s_axis_tready`` against the FIFO's fill
  (Gahnite-RRC interface, section 3.3). It checks only that every beat is
  taken once and in order, through the samples and event counts.
- No run is built to reach these outcomes of the interface: a descriptor
  that arrives at a full queue in the cycle in which the head leaves, a
  configuration write and a prefetch in one cycle, an entry write to the
  head's beam in cycle c + 2 of its start, and a head that reaches its start
  without a prefetched entry.
- Coverage shows the rest. The discard of the gearbox when the queue head
  is dropped outside the intake (``rtl/rrc_gearbox.sv`` lines 114 to 116
  and 154, Gahnite-RRC interface, section 6.4) is never reached, and the
  room is never held at 0 for a level above the limit (line 153). In the FIFO reset
  handshake, the branch that holds a side's record of the other side's
  flag while that flag is low (``rtl/rrc_axis_fifo.sv`` lines 99 and 302)
  is never taken.
- A beat's fit is judged after the cycle's restore, move or discard
  (Gahnite-RRC interface, section 6.4). The restore and the move cases
  change outputs of ``hops`` (section 1). The save's discard of a leftover
  and the discard at a head drop change none, so only the room check of
  section 4.1 tests them, outside sign-off's bench runs. It meets one
  leftover discard, with no beat waiting, and the head-drop discard only
  in its directed run, whose reload of ``sf_time`` the model does not
  follow.
- The scan simulation shifts only. Capture cycles are not simulated,
  because capture is not a signed-off mode.
