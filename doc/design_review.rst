==============================
Gahnite-RRC design review
==============================

The Gahnite-RRC plan was reviewed before any design work, and read again
by a second review before its RTL was written. This page keeps the faults found
and what became of each.

1. Method
=========

The reviewers had no part in the plan and were given only the requirements
and the plan. They worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), recomputed its
budgets, and reported only faults that they could show with a failing case.
Every fault was fixed before the work that it affects. The second review
read the plan and the requirements in the same way, and its cases were
settled in the interface specification.

2. Findings
===========

Rows R1 to R11 come from the first review of the plan, and rows S1 to S5
from the second. Rows T1 to T7 come from the review of the architecture as
the gearbox repairs left it: the gearbox of 32 symbols with the room counted
after the cycle's own restore, move or discard, the carry registered one
cycle ahead, and the next dwell's symbols held behind the active dwell's.
Row T8 was found by the placement of the first RTL of that form. The last column names the run of the top-level
testbench (by its test name), or the check or script, that covers the case.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 3.2 GBd with a saved phase of 0.2 or more, lane 7's offset is 3 and
       it reads window positions 3 to 14. The entry restored only 12
       symbols, so every hop skipped 3 symbols (1 at 1.0 GBd). Fifteen
       symbols with a 24-bit phase and a 24-bit step need 288 bits, more than
       the 256-bit row of the beam table.
     - high
     - The window holds exactly the 15 symbols that a lane can read. The
       entry holds them with the upper 16 bits of the phase, and the step
       moves into the descriptor.
     - hops
   * - R2
     - Beam 5 from 1,000 for 333 cycles, then beam 5 from 1,333. The
       prefetch for the second dwell ran before the first dwell's save, so
       the phase went back by 1,065.6 symbols. A beam entry written after its
       prefetch was lost, and the next save overwrote it.
     - high
     - The save is made at the intake stop and the prefetch follows it. The
       table port serves the save, then configuration writes, then the
       prefetch. A write to the prefetched beam also updates the shadow, and
       a write to the active beam is rejected and reported.
     - hops, config
   * - R3
     - A coefficient packet reached the FIFO head during a 10,000-cycle
       dwell at 3.2 GBd and was held until no dwell was active. It blocked
       the beam's symbols, the gearbox emptied in 4 cycles and the rest of the
       dwell was zeros. With back-to-back dwells it never cleared.
     - high
     - Only a symbol beat for a dwell not yet started waits at the FIFO head.
       A coefficient packet is applied only with no dwell active and none
       due within its length plus 16 cycles, and is otherwise discarded and
       reported. Beam entries and descriptors are taken at any time.
     - config
   * - R4
     - A 201-beat coefficient packet, held until its tlast, filled the
       64-beat FIFO, so ``s_axis_tready`` fell and the tlast never came.
       Published beat by beat instead, its rows were in the banks before a
       wrong tlast could be seen. The drop report crossed clocks without
       being listed.
     - high
     - Packets have at most 63 beats. The write pointer is published at a
       matching tlast and rewound on a mismatch. The drop event crosses by a
       toggle synchronizer, bounded like the other crossings.
     - config, crossings check
   * - R5
     - At the end of a dwell the lane stages held finished samples only. The
       newest symbol had met only its first tap, so the pulse tail needed up
       to 15 more symbol moves. Back to back, the next restore left no
       cycles for it, and waiting would have put the first sample at edge 26.
     - medium
     - Intake stops F cycles before the end (15 at 1.0 GBd, 5 at 3.2 GBd),
       the state is saved there, and zeros fill the window until the end.
     - rate_1g0, hops
   * - R6
     - A descriptor sent with start = ``sf_time`` + 5 reaches the head after
       about 10 cycles. An equality match would find it again only after the
       48-bit wrap, 78 hours later, and block every later dwell. A dwell
       starting inside the active one reloaded the window unsaved.
     - high
     - The head is compared through the signed 48-bit difference. A
       descriptor already due at the head, or starting before the active
       dwell ends, is dropped and reported. The minimum dwell length and lead
       time are specified.
     - descriptors
   * - R7
     - With beats taken only during their own dwell, the next beam's first
       beat reached the gearbox at about edge 6 while the window needed
       symbols from edge 4, so every hop at 3.2 GBd began with zeros. After
       an underrun in beam 3, a leftover beam-3 beat at the head blocked the
       whole dwell of beam 9.
     - high
     - After the intake stop, or while idle, the gearbox discards what is
       left of the ended beam (reported) and fills with the next dwell's
       symbols. Beats of neither dwell are discarded and reported. The framer
       sends each dwell exactly the symbols that it takes.
     - hops
   * - R8
     - With ``rst_core_n`` alone and a beat on every ``clk_sym`` edge, the
       ``clk_sym`` side saw the reset 2 to 3 edges late and took 2 or 3 beats
       that were silently lost. ``rst_sym_n`` alone moved the write pointer
       from 37 to 0 in one step, and the core side could read a mixed Gray
       code as not empty and pop old entries.
     - high
     - Both FIFO sides and their synchronizers are reset for either reset,
       through a reset synchronizer in each domain. ``s_axis_tready`` falls
       with the ``clk_sym`` reset and rises only after the core side's
       release has crossed back. The parser discards a cut packet.
     - reset_core, reset_sym, reset_min
   * - R9
     - In a 360 x 180 um outline the lanes, banks, beam table and FIFO
       macros take 50,892 of 64,800 um2, and the top's 2,300 um2 of cells
       fill 17% of the rest. No 2:1 outline reaches 52%, because the two rows
       of 84 um fix the height.
     - high
     - Utilization is taken as OpenROAD reports it on the final layout, with
       macros and lane partitions counted at the top. The outline is planned
       near 450 x 226 um, with the lane array packed and the spare area in
       the west and south strips.
     - floorplan check in CI
   * - R10
     - 2,728 um2 of cells in a 56 x 84 um lane, with about 175 um2 more for
       scan flops and 8 to 24% growth to routing, end at 67 to 77%.
     - medium
     - The lane is sized from its expected routed area, planned at
       65 x 84 um, and the top outline follows from the row length.
     - lane placement figure
   * - R11
     - The top-level power check counts each hardened lane at its own
       full-load power, so an idle top run reads about 90%. The top alone,
       with only the window, accumulator and gearbox gated, stays above 50%.
     - medium
     - The ratio is measured flat by a project script, from both levels'
       netlists and parasitics and the activity of an idle and a full-load
       testbench run. The shadow, descriptor queue and output registers get
       local gates as well.
     - idle-ratio script
   * - S1
     - The Gray write pointer jumped by a whole packet when it was published
       at tlast, so the core side could read a mixed code.
     - high
     - The published pointer advances by one per ``clk_sym`` cycle towards
       the committed pointer, and only its Gray code crosses (Gahnite-RRC
       interface, section 3.2).
     - reset_min, config, the FIFO's crossing check
   * - S2
     - In two successive dwells of one beam, the beam tag alone could not
       tell the second dwell's early beats from leftovers of the first.
     - high
     - Descriptors and symbol beats carry a 4-bit dwell number (Gahnite-RRC
       interface, sections 3.1 and 6.4).
     - hops
   * - S3
     - The restore reloaded all 15 saved symbols, so the nine that had not
       yet passed the filter's centre were transmitted twice.
     - high
     - Only entry symbols 9 to 14 come back, as history. Nine new symbols
       fill window positions 6 to 14 and count among the dwell's symbols
       (Gahnite-RRC interface, sections 5.3 and 5.4).
     - hops, the model's uninterrupted-stream test
   * - S4
     - A reset of one domain changed the other domain's live logic
       asynchronously. ``s_axis_tready`` could fall inside the framer's setup
       window, and pointers could clear bit by bit.
     - high
     - The FIFO reset is entered and left synchronously in each domain
       through a request and acknowledge handshake, and ``s_axis_tready`` is
       a register (Gahnite-RRC interface, sections 2.2 and 2.3).
     - reset_core, reset_sym, reset_min
   * - S5
     - After a core reset, the rest of a cut packet could be taken as a new
       packet.
     - high
     - The length field of the header is nonzero only on a first beat, and
       after any reset the symbol interface drops beats until a first beat
       arrives (Gahnite-RRC interface, sections 3.1 and 2.2).
     - reset_core
   * - T1
     - Interface section 4 gave no figure for the non-symbol beats in a row
       that a 3.2 GBd dwell carries. With eight read from cycle c + 3 on
       and the gearbox at 27 symbols, the move at the end of cycle c + 11
       finds 2 of its 3 symbols.
     - medium
     - Section 4 states six from cycle c + 2, seven from c + 3 and eight
       later in the dwell, found with the reference model over 257 phases,
       for a dwell right behind another and after a gap.
     - hops
   * - T2
     - Interface section 7.2 still made a beat of the queue head wait while
       the active dwell takes symbols, against section 6.4. Dwells X and Y
       back to back at 3.2 GBd with a beam entry packet after Y's first
       beat: under section 7.2 Y's restore finds 6 symbols and takes zeros.
     - medium
     - Section 7.2 gives the outcome of section 6.4, and section 4 lists the
       two things that make a beat wait.
     - hops
   * - T3
     - Section 6.4 called a beat of the active dwell after its intake "not
       possible". With the framer late, X's last beat reaches the FIFO head
       in X's flush, and a beat that waited there would leave Y's restore
       with 9 zeros.
     - medium
     - The beat is discarded with one ``stat_beat_drop`` pulse.
     - hops
   * - T4
     - X on beam 5 dwell 0, Y on beam 7 dwell 1 dropped for overlap during
       X's intake, Z again on beam 5 dwell 0. Z's beats matched X's pair,
       went in as X's symbols and were discarded at X's save, so every
       move of Z took zeros. The rule was already in the plan before the
       gearbox repairs.
     - high
     - A beat counts as the active dwell's only until a symbol beat of
       another pair has been read during the intake. While the queue head
       has the active dwell's pair, a beat of that pair read after that
       goes to the gearbox as the queue head's (interface, section 6.4).
     - hops
   * - T5
     - Specification section 6.2 gave the 60 ps hold cost to paths into the
       early accumulator, which gain it. The paths that lose it run from the
       accumulator into offset-0 registers (lane 0's phase register, the
       shift register), and the restore's add into the shift register has
       970 ps, not 1,030.
     - low
     - Section 6.2 names the paths and the shift register's group.
     - hold buffer figure (own script)
   * - T6
     - Specification section 3 said a dwell right behind another begins
       with a full gearbox. At 1.0 GBd its symbols are held to 24.
     - low
     - Section 3 states 24 or 32.
     - .
   * - T7
     - No rule gave the smallest beat for a rate. At 3.2 GBd on five-symbol
       beats a dwell underruns from about cycle 4,598 with the framer ahead,
       since the link carries 0.625 beats per ``clk_core`` cycle.
     - low
     - Interface section 6.4 states the average beat size that a rate needs.
     - .
   * - T8
     - The first RTL of the two-part gearbox added the next dwell's symbols
       to the selected level, compared the room, and formed the read
       pointer of a head drop from the write by an add and a decode. At
       placement the path from ``u_phase_acc.shift_q[0]`` to
       ``u_gearbox.read_pointer_q[0]`` missed by 121.3 ps at SS.
     - high
     - The gearbox forms each fit as a sum of registers and the offered
       beat's count against a constant for every carry value, and the
       pointers ahead of the write, so the carry only selects (specification,
       section 6.2).
     - run T25 placement
