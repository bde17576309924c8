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
about 0.55 s of simulation together (``hops`` 0.25 s of it).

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
       gearbox cases and the queue head's beats behind the active dwell's
       (section 1.1)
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
move or discard, with the limits of Gahnite-RRC interface, section 6.4: 32
symbols in all, and 32 of the queue head's (24 for a head whose flush is 12
cycles or more).

The table gives the dwells, with c the cycle of section 5.2 of Gahnite-RRC
interface, and the rule whose earlier form each one fails. Each earlier
form was planted alone in a copy of ``rtl/rrc_gearbox.sv`` of commit
5fab6da, whose gearbox held a dwell to 16 symbols before its start, and the
table gives the first failing sample of each dwell in ``hops``. No other run
failed with any of them. They have not been planted again in the gearbox of
section 6.4. With its limits the fast starts of beams 0 and 1 hold 30
symbols before their start, so room counted before the restore no longer
changes their samples.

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
       gearbox holds 30 symbols before the start, and the sixth beat enters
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
     - starts right behind beam 3, and its beats enter behind beam 3's
       during beam 3's intake. Seven non-symbol beats in a row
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
     - a limit of 32 symbols before the start instead of 16: beam 5's last
       beat enters early and all six of beam 6's beats are discarded
   * - 6
     - 3196
     - 40
     - 1.0 GBd, right behind beam 5. Its first beat waits at the FIFO head
       until beam 5's restore.
     - a limit of 32 symbols before the start instead of 16: ``dwell 18
       sample cycle 0``, cycle 3210, with 6 ``stat_beat_drop`` and 25
       ``stat_underrun`` pulses from cycle 3044

With the gearbox of commit 5fab6da two rules of section 6.4 change no
output in any run. Counted before the save's discard of a leftover, or
before the discard at a head drop, the room delays a beat by one cycle,
and every run passes with either. A port test of the save would need a
beat of the next dwell to enter in the save cycle itself and to be needed
there. The generator varies the end of the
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
the short dwell of beam 5 passes with the model's limit of 24 symbols
before a start and gives beat drops and underruns with a limit of 32. The
tests of section 1.1 follow.

1.1 Queue head's beats during the intake
----------------------------------------

While the active dwell takes symbols, the beats of the queue head's dwell
enter the gearbox behind the active dwell's symbols (Gahnite-RRC
interface, section 6.4). The part of ``hops`` from cycle 3236 tests this
with the framer ahead. Each pair of dwells (A, then B) has both
descriptors sent first and every symbol beat right behind them, six
symbols to a beat, so the FIFO stays full. The next pair's descriptors
follow B's last beat or come among B's first beats. Every pair has a beam
pair of its own, and the entry packets go to beam 3, which no later dwell
uses. The event counts are taken in segments of one or two dwells.

The table gives the dwells, with c the cycle of section 5.2 of Gahnite-RRC
interface for B, and what the RTL of commit 5fab6da (the gearbox before
section 6.4 changed, unchanged up to commit 11fd64f) gives in the same
run. On that RTL a beat of the queue head's dwell waits at the FIFO head
while the active dwell takes symbols, and the head holds at most 16
symbols before its start. The underrun cycles were read beside the
testbench, which reports only its first 20 errors (``BENCH FAIL hops: 1506
errors``).

.. list-table:: Queue head's beats in the hops run
   :header-rows: 1
   :widths: 14 10 44 32

   * - Beams
     - c of B
     - Content
     - Commit 5fab6da
   * - 0, 1
     - 3776
     - 2.0 GBd, B 40 cycles after A's end, a beam entry packet after B's
       third beat
     - ``stat_underrun`` in c + 8, first error ``dwell 20 sample cycle 6``,
       cycle 3796
   * - 8 to 13
     - 4116, 4456, 4796
     - as beams 0 and 1 at 2.4, 2.8 and 3.2 GBd
     - ``stat_underrun`` in c + 8, in c + 7 and c + 8, and in c + 7 and
       c + 8
   * - 14 to 21
     - 5096 to 5996
     - as beams 0 to 13 with B right behind A, at 2.0, 2.4, 2.8 and 3.2 GBd
     - ``stat_underrun`` in c + 8 at 2.0 GBd, in c + 7 and c + 8 at 2.4
       and 2.8 GBd, and from c + 6 to c + 8 at 3.2 GBd
   * - 22, 23
     - 6296
     - 3.2 GBd, B right behind A, a beam entry packet after B's first beat
     - the restore finds 6 of 9 symbols, ``stat_underrun`` in c + 3
   * - 24 to 31
     - 6636 to 7576
     - 1.0 GBd after a gap and right behind, 2.0 GBd right behind, 3.2 GBd
       after a gap, with the next pair's descriptors, an entry packet or a
       descriptor dropped on arrival among B's first three beats
     - pass
   * - 32, 33
     - 7876
     - 3.2 GBd, B right behind A, eleven non-symbol beats after B's fifth
       beat, read from 5 cycles before the restore cycle, so six of them
       from the restore cycle on
     - 8 ``stat_underrun`` pulses, c + 10 to c + 17
   * - 34, 35
     - 8216
     - 3.2 GBd, B 40 cycles after A's end, seven non-symbol beats read from
       the cycle after the restore cycle
     - 3 ``stat_underrun`` pulses, c + 12 to c + 14
   * - 36, 37
     - 8516
     - 3.2 GBd, B right behind A, eight non-symbol beats after B's 20th
       beat
     - pass
   * - 38, 39, 40
     - 8716 (38)
     - beam 39's descriptor starts inside beam 38's dwell, so it is dropped
       at the head in beam 38's intake. Its two beats follow beam 38's
       last beat, which enters in the restore cycle, so the first can enter
       behind beam 38's symbols and the second be read in the drop cycle.
       One or two ``stat_beat_drop`` pulses, and beam 38 keeps its symbols.
     - pass
   * - 41, 42
     - 9088
     - 3.2 GBd, B right behind A, a surplus beat of A ahead of B's beats,
       an entry packet after B's first beat. A's save discards the surplus
       alone (one ``stat_beat_drop``).
     - the restore finds 6 of 9 symbols, ``stat_underrun`` in c + 3
   * - 43, 44
     - 9368
     - 3.2 GBd, A's last beat sent after B's first beat, which enters behind
       A's symbols. The last beat no longer counts as A's and is discarded,
       and A takes zeros in its last two moves. In B a beat of no dwell
       follows the ninth beat, and B's 32 beats after it are discarded.
     - A's last beat waits and is discarded after A's save, in B's
       segment, and B takes its beats after the one of no dwell, so its
       samples differ from sample cycle 15 on (the section run alone)
   * - 46, 47, 48
     - 9660 (48)
     - beam 47 at step 2,621,440 (F = 12) takes 32 symbols right behind
       beam 46, which fit whole with a limit of 32 instead of 24. Beam 48
       at step 2,859,753 (F = 11) right behind it, with four entry packets
       after its fifth beat, needs the limit of 32.
     - 4 ``stat_underrun`` pulses, c + 19 to c + 22
   * - 5, 7, 5
     - 9892
     - 1.0 GBd, A and B both beam 5 dwell 0, B right behind A. Beam 7
       starts inside A, so it is dropped at the head in A's intake, and
       its two beats are read after the drop and discarded. B's beats
       follow them and enter behind A's symbols as the queue head's, and B
       restores from its own symbols without an underrun.
     - pass, because its parser holds every beat of the queue head during
       the intake, also one with the active dwell's pair
   * - 56, 57
     - 10292
     - 3.2 GBd, A 200 cycles long, B right behind A. A's last beat follows
       twelve non-symbol beats and is read in c - 2, after A's last intake
       move and in its flush. It is discarded (one ``stat_beat_drop``), A
       takes zeros for its five symbols in its last two moves, and B
       starts without an underrun.
     - pass
   * - 58, 59, 58
     - 10540
     - 1.0 GBd, A 48 cycles long and B both beam 58 dwell 2, B right
       behind A. Beam 59 starts inside A and is dropped at the head in A's
       intake, and none of its beats is sent. B's beats are sent from
       c - 42 and read in A's intake before any beat of another pair, so
       they count as A's. A's save discards them as its leftover (one
       ``stat_beat_drop``), and B takes zeros in its restore and its 16
       moves (17 ``stat_underrun`` pulses).
     - not run
   * - 60, 61, 60
     - 10788
     - as beams 58 and 59, with A's last seven symbols sent after the drop
       ahead of B's beats. A takes them as its own without an underrun,
       and B takes zeros as for beam 58.
     - not run
   * - 45, 49, 45
     - 11193
     - A at 1.0 GBd and 185 cycles long, B at step 6,020,240 and 64 cycles
       long, both beam 45 dwell 0, B 20 cycles after A's end. Beam 49
       starts at c + 92 of A and is dropped at the head in A's intake. The
       three descriptors come 150 cycles ahead of A's start and every beat
       of A, beam 49 and B follows at once, so A's first beats are in the
       gearbox before its start and the queue head has A's pair while 26
       of A's 30 beats are read. A takes its 178 symbols without an
       underrun, beam 49's seven beats are discarded (one
       ``stat_beat_drop`` each), and B's beats enter behind A's symbols as
       the queue head's, so B restores from its own first symbols.
     - not run
   * - 55, 62, 55
     - 11678
     - as beams 45 and 49, with A at 3.2 GBd (582 symbols) and B right
       behind A
     - not run

The rows that pass on commit 5fab6da check rules that its gearbox meets
with the same outputs. The rows of beams 5 and 57 were also run with a
fault planted in a copy of ``rtl/rrc_parser.sv``. A parser that still takes
the active dwell's pair after a beat of another pair fails B of beam 5 from
sample cycle 0, and one that takes the active dwell's pair after its intake
fails B of beam 57 from sample cycle 0.

A parser that holds every beat of the active dwell's pair at the FIFO head
while the queue head has that pair, until the intake ends, passes the row
of beam 5 and fails the four rows below it. It is the fault
``room_same_pair_waits`` of section 4.1, planted in a copy of the RTL. The
table gives the first failing sample of each row in a run of that row
alone, and the ``stat_underrun`` cycles read beside the testbench, each
counted from its own dwell's c. The ``hops`` run gives the same cycles, and
its first error is in B of beam 58, at cycle 10554.

.. list-table:: Rows of section 1.1 with the queue-head wait planted
   :header-rows: 1
   :widths: 14 30 56

   * - Beams
     - First failure
     - ``stat_underrun``
   * - 58, 59, 58
     - B, sample cycle 0
     - none
   * - 60, 61, 60
     - A, sample cycle 28
     - A from c + 29 to c + 35 (7 cycles)
   * - 45, 49, 45
     - A, sample cycle 36
     - A from c + 37 to c + 172 (136 cycles), B from c + 48 to c + 60 (13
       cycles)
   * - 55, 62, 55
     - A, sample cycle 13
     - A from c + 16 to c + 182 (167 cycles)

The pairs of beams 32 to 37 hold the figures of
Gahnite-RRC interface, section 4, for a dwell at 3.2 GBd on six-symbol
beats: six non-symbol beats from the restore cycle on, seven from the cycle
after it, and eight later in the dwell. These are the largest runs with no
underrun that the model finds for B right behind A and 40 cycles after it,
over 257 restored phases of B from 0 to 0xFFFF, with the run after any of
B's beats 5 to 21. The first two figures also hold with A at 1.0, 2.0 and
3.2 GBd and 32, 57 or 120 cycles long (65 phases of B). At 1.0, 1.25,
1.36, 2.0, 2.4 and 2.8 GBd (33 phases each) the runs are longer.

The self-tests check the outcome of each row in the model. They also check
that one non-symbol beat more in each of the pairs of beams 32 to 37
gives an underrun, that the two limits of the queue head's symbols (24
and 32) each cause a failure when swapped, and, with ``sf_time`` reloaded
forward for one cycle in the model alone, that a head dropped in the
intake loses its symbols and a beat read in the drop cycle with one
``stat_beat_drop`` pulse while the active dwell keeps its own. The model
drops a head up to three cycles before the design, so the generator takes
a symbol beat of another dwell within three cycles of a head drop in the
intake only in a segment whose ``stat_beat_drop`` count is widened, as
for beams 38 and 39. The design sees the new queue head up to five cycles
after the model's drop, so the model refuses a beat of the new head's pair
read in the intake within five cycles of the drop. A self-test checks the
refusal with beam 7's beats of the beam 5 row sent two cycles earlier.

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
   * - ``gahnite_rrc``
     - ``signoff run --only lock,design,bench,coverage,mutants,faults`` on
       the RTL with the next dwell's symbols behind the active dwell's
       (section 1.1)
     - 28 of 30 (1 set aside)
     - 19 of 20
     - 3
   * - ``gahnite_rrc``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL
       of commit c561fa4, with the rows of section 1.1 in which the queue
       head has the active dwell's pair
     - 28 of 30 (1 set aside)
     - 19 of 20
     - 3
   * - ``rrc_lane``
     - L5
     - 30 of 30
     - 13 of 13
     - 0

Line and branch coverage of the top are 98.4% (418 of 425 lines) and 96.5%
(191 of 198 branches) in the last two runs of the table, and of the lane
100%.
Its survivors are mutant 14 (section 4), and mutants 6 and 93 on the term
``with_next <= 7'(DEPTH)`` of the gearbox's move fits (``rtl/rrc_gearbox.sv``
line 194), which can only matter when the head's symbols and the offered
beat exceed 32 together. A head beat is then refused by ``head_fits``
already, since A is at most 32, and no beat of the active dwell is offered
while head symbols are held, because the first head beat read ends the
active dwell's pair. No run can tell them apart, and they are listed as
survivors, not as equivalent, since the argument is not a proof that
sign-off ran. Earlier, with commit 4ebccd8's testbench, line and branch
coverage were 99.2% (388 of 391) and 97.1% (166 of 171). The two survivors of that run are mutant 14 (section 4) and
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

The gearbox judges each symbol beat at the FIFO head against two rooms:
``room`` for a beat that joins the symbols of the dwell that takes them, and
``room_next`` for a beat of the queue head that goes behind the active
dwell's symbols during the intake. The parser acts on the fits derived from
them, ``fit`` and ``fit_next``. None of these reaches a port, and in most
runs a wrong room changes no output (section 1). The room check
(``tests/room/gahnite_rrc_room_tb.sv``, run by ``make top-room``) places a
checker beside the testbench that keeps its own copy of the gearbox in two
parts, the symbols of the dwell that takes them and the queue head's
symbols behind them. It builds both parts from the beats that the parser
writes, routed by their pair as Gahnite-RRC interface, section 6.4, gives,
and from the restore, the moves, the save and the head drops. The intake is
counted from the cycle after a restore up to the save, and A is taken from
the queue head's step by the rule of section 6.4.

In every cycle out of reset the checker compares the values below with its
own copy after that cycle's restore, move or discard.

.. list-table:: Values compared by the room check
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Expected
   * - ``room``, during the intake
     - 32 less the symbols of both parts
   * - ``room``, at any other time
     - A less the symbols of the taking part, and 0 when they are more
   * - ``room_next``, during the intake
     - the smaller of 32 less the symbols of both parts and A less the
       head's symbols, and 0 when that is negative
   * - ``fit``, ``fit_next``
     - high exactly when the symbol count of the beat at the FIFO head is
       within the matching room
   * - symbols taken by a move by n, or by the restore (n = 9)
     - the first n symbols of the taking part, and zeros past them, so no
       move takes a symbol of the queue head
   * - each beat written or discarded
     - written only within its room, to the part that its pair gives, and
       never held at the FIFO head while its room holds it

With no queue head, ``room`` outside the intake and ``room_next`` are not
compared, because no beat can use them, and the parser reads ``room_next``
only during the intake. A mismatch counts as an error of the testbench, so
the run ends with ``BENCH FAIL``. The check cannot stand in sign-off's bench
runs, because the bench may not reach inside the design and gatesim runs it
on a flat netlist.

The check repeats the twelve runs of the testbench and adds three directed
runs. A head drop at a chosen cycle takes a reload of ``sf_time``, which
neither the model nor the testbench provides, so the directed runs replay
the ``descriptors`` vectors with ``sf_time`` reloaded 4,096 cycles forward
for one cycle. Beam 8's dwell is then dropped two cycles later, and the run
ends six cycles after the drop, before any output can differ from the
vectors, so only the room check judges it. The directed runs are these.

.. list-table:: Directed head drops
   :header-rows: 1
   :widths: 28 14 58

   * - Run
     - Drop
     - Gearbox and FIFO head at the drop
   * - ``descriptors +head_drop=1290``
     - cycle 1292
     - after the save, 22 symbols of the head and a beat of 3 waiting
   * - ``descriptors +head_drop=1262``
     - cycle 1264
     - during the intake, 12 symbols of the head behind 18 of the active
       dwell and a beat of the head of 4 waiting
   * - ``descriptors +head_drop=1263``
     - cycle 1265
     - during the intake, 12 symbols of the head behind 16 of the active
       dwell and a beat of the head of 4 read in the drop cycle

The table gives the figures of each run. Symbols taken counts the symbols
compared at moves and restores, and A binding counts the cycles in which A,
not the gearbox depth, sets ``room_next``.

.. list-table:: Room check by run
   :header-rows: 1
   :widths: 26 9 9 9 9 9 9 10 10

   * - Run
     - Cycles
     - ``room`` compared
     - ``room_next`` compared
     - Symbols taken
     - A binding
     - Saves keeping head symbols
     - Head drops after the save / in the intake
     - Mismatches
   * - ``workload``
     - 1,532
     - 917
     - 0
     - 2,549
     - 0
     - 0
     - 0 / 0
     - 0
   * - ``idle``
     - 3,138
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0 / 0
     - 0
   * - ``rate_1g0``
     - 1,330
     - 693
     - 376
     - 444
     - 24
     - 3
     - 0 / 0
     - 0
   * - ``rate_2g0``
     - 1,330
     - 700
     - 397
     - 908
     - 0
     - 3
     - 0 / 0
     - 0
   * - ``hops``
     - 11,774
     - 10,652
     - 4,371
     - 16,702
     - 117
     - 53
     - 0 / 1
     - 0
   * - ``config``
     - 2,024
     - 1,136
     - 525
     - 733
     - 0
     - 1
     - 0 / 0
     - 0
   * - ``descriptors``
     - 2,020
     - 1,265
     - 651
     - 2,007
     - 15
     - 10
     - 0 / 0
     - 0
   * - ``reset_core +seed=1``
     - 1,306
     - 645
     - 312
     - 836
     - 3
     - 1
     - 0 / 0
     - 0
   * - ``reset_sym +seed=2``
     - 1,245
     - 618
     - 356
     - 566
     - 0
     - 2
     - 0 / 0
     - 0
   * - ``reset_min``, seeds 1 to 3, each
     - 2,554
     - 189
     - 0
     - 310
     - 0
     - 0
     - 0 / 0
     - 0
   * - ``descriptors +head_drop=1290``
     - 1,276
     - 633
     - 440
     - 1,285
     - 5
     - 3
     - 1 / 0
     - 0
   * - ``descriptors +head_drop=1262``
     - 1,248
     - 605
     - 435
     - 1,277
     - 0
     - 2
     - 0 / 1
     - 0
   * - ``descriptors +head_drop=1263``
     - 1,249
     - 606
     - 436
     - 1,278
     - 1
     - 2
     - 0 / 1
     - 0
   * - all 15 runs
     - 37,134
     - 19,037
     - 8,299
     - 29,515
     - 165
     - 80
     - 1 / 3
     - 0

In ``reset_sym +seed=2`` 95 moves, and in ``hops`` 16, need more symbols
than the active dwell has while the head's symbols wait behind them, and
each takes zeros as it must. In ``hops`` 12 beats of the active dwell's
pair go in behind its symbols as the queue head's, and 4 saves discard a
leftover. No other run reaches that routing, and the check does not fail
when no run does.

The check passes on the RTL, with no mismatch in any of the 15 runs
(``make top-room``). In the three head drops during the intake, the rooms
and fits are judged after the discard of the head's symbols, and a beat of
the head read in the drop cycle is discarded with them.

The faults of ``signoff/gahnite_rrc.toml`` whose names begin with ``room_``
plant one form each and run ``make top-room``. The table gives the first
failure that each adds to the clean run. ``signoff run
signoff/gahnite_rrc.toml --only faults`` catches all nine faults, the eight
room faults and ``root_gate_test_enable``.

.. list-table:: Room faults and the failure that each adds
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Planted form
     - First failure added
   * - ``room_before_leftover_discard``
     - the fit in the save cycle is judged against the active dwell's
       symbols before the discard
     - ``rate_1g0`` cycle 887, ``fit 1 for 2 symbols, expected a room of 0
       after the leftover discard``
   * - ``room_before_head_discard``
     - the fit in the cycle of a head drop after the save is judged against
       the symbols before the discard
     - ``descriptors +head_drop=1290`` cycle 1292, ``fit 0 for 3 symbols,
       expected a room of 24 after the head-drop discard``
   * - ``room_leftover_discard_takes_head``
     - the save also discards the head's symbols
     - ``rate_1g0`` cycle 887, ``room 24, expected 0, with 24 own and 0 head
       symbols (A 24) after the leftover discard``
   * - ``room_next_without_head_limit``
     - ``room_next`` and ``fit_next`` ignore A
     - ``rate_1g0`` cycle 879, ``room_next 1, expected 0, with 7 own and 24
       head symbols (A 24) after the move by 1``
   * - ``room_head_drop_takes_own``
     - a head drop during the intake also discards the active dwell's
       symbols
     - ``hops`` cycle 8721, ``move by 1 took symbol 0 as 0000, expected
       c3f0, with 14 own and 0 head symbols``
   * - ``room_move_takes_head_symbols``
     - a move short of the active dwell's symbols takes the head's symbols
       in place of zeros
     - ``hops`` cycle 9363, ``move by 4 took symbol 1 as f03d, expected
       0000, with 1 own and 30 head symbols``
   * - ``room_active_pair_after_other_beat``
     - the parser takes the active dwell's pair after a beat of another
       pair has been read
     - ``hops`` cycle 9356, ``beat of beam 43 dwell 8 written, expected to
       be discarded``
   * - ``room_same_pair_waits``
     - the parser holds a beat of the active dwell's pair at the FIFO head
       while the queue head has that pair, until the intake ends
     - ``hops`` cycle 9871, ``beat of beam 5 dwell 0 waited with a room of
       24 for 6 symbols after the move by 1``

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
  is dropped outside the intake (``rtl/rrc_gearbox.sv`` lines 135 to 137,
  198, 231 and 242, Gahnite-RRC interface, section 6.4) is never reached in
  the bench runs, only in the room check's directed run, and the head's
  room is never held at 0 for a head above A (line 166), which the fit
  limit never lets happen. In the FIFO reset
  handshake, the branch that holds a side's record of the other side's
  flag while that flag is low (``rtl/rrc_axis_fifo.sv`` lines 99 and 302)
  is never taken.
- The save's discard of a leftover and the discards at a head drop are
  judged by the room check of section 4.1, outside sign-off's bench runs. It
  meets 3 leftover discards, one head drop after the save (in its directed
  run, whose reload of ``sf_time`` the model does not follow) and three
  during the intake. A head drop during the intake with a beat of that head
  waiting at the FIFO head and none of its symbols held is reached by no
  run of the testbench or the room check, so a wrong ``stat_beat_drop``
  pulse in that case would go unseen.
- Without a reload of ``sf_time`` a queue head is dropped in the intake
  only when it starts before the active dwell ends, and then in its first
  cycles as the head. ``hops`` reaches this six times, with beams 39, 7,
  59, 61, 49 and 62 (section 1.1). Beam 39
  has one beat of 6 symbols behind the active dwell's when it is dropped.
  The model drops the head up to three cycles before the design, so the
  ``stat_beat_drop`` count of that segment is 1 to 2. The beats of beam 7
  are held back until after the drop, so its count is exact. A head that holds its
  full limit behind the active dwell's when it is dropped is tested in the
  model alone.
- The scan simulation shifts only. Capture cycles are not simulated,
  because capture is not a signed-off mode.
