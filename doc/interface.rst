==============================
Gahnite-RRC interface
==============================

Gahnite-RRC is the root-raised-cosine pulse shaper of one polarization of a
beam-hopping DVB-S2X modulator. It takes APSK symbols and configuration on a
128-bit AXI4-Stream at ``clk_sym`` and delivers eight complex 12-bit samples
in every ``clk_core`` cycle, 8 GS/s at 1.0 GHz, for symbol rates of 1.0 to
3.2 GBd. Beams are served in dwells. This document states everything that is
seen at the ports, exactly enough to verify the design from it. The parameter
``TAPS`` (the filter span) is 12.

1. Ports
========

The block has the ports below. Every output is driven by a register, and
``s_axis_tready`` is also masked by the ``clk_sym`` reset synchronizer
(section 2.2).

.. table:: Top-level ports of ``gahnite_rrc``

   =================== ===== ====== ========== =================================================
   Port                Dir   Width  Clock      Function
   =================== ===== ====== ========== =================================================
   ``clk_core``        in    1      .          core clock, 1.0 GHz
   ``rst_core_n``      in    1      async      core reset, active low
   ``clk_sym``         in    1      .          framer clock, 625 MHz, asynchronous to clk_core
   ``rst_sym_n``       in    1      async      framer-side reset, active low
   ``s_axis_tdata``    in    128    clk_sym    beat data (section 3)
   ``s_axis_tvalid``   in    1      clk_sym    beat valid
   ``s_axis_tlast``    in    1      clk_sym    last beat of a packet
   ``s_axis_tready``   out   1      clk_sym    beat accepted when high with tvalid
   ``sf_time``         in    48     clk_core   superframe time, advances by one every cycle
   ``smp_data``        out   192    clk_core   lane k at bits 24k+23:24k, I in the upper 12 bits
   ``smp_valid``       out   1      clk_core   smp_data holds a sample cycle
   ``stat_*``          out   .      clk_core   status and event flags (section 8)
   ``scan_clk``        in    1      .          scan shift clock, 100 MHz
   ``scan_en``         in    1      scan_clk   scan shift enable
   ``test_mode``       in    1      static     selects scan_clk at the clock roots
   ``scan_in``         in    20     scan_clk   scan chain inputs
   ``scan_out``        out   20     scan_clk   scan chain outputs
   =================== ===== ====== ========== =================================================

In functional operation ``test_mode`` and ``scan_en`` are 0. Samples and
symbols are signed two's complement. A symbol is 16 bits, ``{I[7:0], Q[7:0]}``,
and a sample is 24 bits, ``{I[11:0], Q[11:0]}``. ``smp_data`` is 0 in every
cycle in which ``smp_valid`` is 0.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk_core`` runs at 1.0 GHz and ``clk_sym`` at 625 MHz, with no phase
relation. Both clocks must run during and after every reset. Each lane runs
on a root-gated copy of ``clk_core``, which is invisible at the ports.

2.2 Resets
----------

Each reset is asserted asynchronously and released synchronously inside the
block. The table gives what each reset clears and its minimum length.

.. table:: Resets

   ============== ======================= ===================================================================
   Reset          Minimum low time        Effect
   ============== ======================= ===================================================================
   ``rst_core_n`` 8 clk_core cycles       Ends the active dwell and clears the parser, descriptor queue,
                                          gearbox, lane pipelines and outputs, and both sides of the input
                                          FIFO. A dwell that had not reached its save leaves its beam's entry
                                          unchanged. The window and accumulator are not cleared, because the
                                          next dwell start loads them whole. The coefficient banks and the
                                          beam table keep their contents.
   ``rst_sym_n``  8 clk_sym cycles        Clears both sides of the input FIFO and the packet state at the
                                          symbol interface. A dwell in progress goes on with the symbols
                                          already in the gearbox, and reports an underrun when they run out.
   ============== ======================= ===================================================================

``s_axis_tready`` is a ``clk_sym`` register masked by the output of the
``clk_sym`` reset synchronizer, which is cleared without a clock. It falls
as soon as ``rst_sym_n`` is asserted, also before the first ``clk_sym`` edge
after power-up, when the register itself holds no defined value. Otherwise it
changes only on a ``clk_sym`` edge, also when ``rst_core_n`` alone is
asserted, so that it never moves inside the framer's setup window. It falls
at the third ``clk_sym`` edge after ``rst_core_n`` falls (the fourth if the
synchronizer resolves late), and stays 0 until the FIFO reset handshake of
section 2.3 has completed on both sides. No beat is therefore taken while
the ``clk_sym`` side of the FIFO is in reset. After the release
``s_axis_tready`` rises at the ``clk_sym`` edge that section 2.3 gives.

From the first ``clk_core`` edge at which ``rst_core_n`` is low until two
``clk_core`` cycles after its release, ``smp_valid``, ``smp_data`` and every
``stat_*`` output are 0. The table gives what becomes of beats and packets
in flight at a reset of either domain.

.. table:: Traffic at a reset

   ============================================ ===================================================
   Beat or packet                               Outcome
   ============================================ ===================================================
   a beat offered while ``s_axis_tready`` is 0  not taken. The framer holds it, and it is taken at
                                                the first ``clk_sym`` edge at which
                                                ``s_axis_tready`` is 1 again.
   a beat taken at one of the two ``clk_sym``   lost with the rest of the FIFO's contents. A drop
   edges before the ``clk_sym`` side has seen   report near a reset may be lost with it.
   ``rst_core_n``, or at the edge at which
   ``s_axis_tready`` falls for it
   every beat and packet in the FIFO, accepted  lost
   or published
   a coefficient packet that the parser had     discarded. Rows written before the reset stay
   begun                                        written, and the rest are not.
   a beam entry packet that the parser had      discarded. No entry is written, because the entry
   begun                                        is written only at the packet's last beat.
   the rest of a packet cut by the reset, sent  each beat has header 0 where a first beat is
   after the release                            expected, so it is dropped with one
                                                ``stat_pkt_drop`` pulse (section 3.2). The symbol
                                                interface takes no packet until a first beat
                                                arrives.
   ============================================ ===================================================

2.3 FIFO reset handshake
------------------------

Both sides of the input FIFO are reset together, whichever reset is
asserted. Each side enters its FIFO reset on its own reset or on the other
side's reset request, brought in through a two-stage synchronizer, so the
entry and the exit are both synchronous in each domain. A side leaves its FIFO
reset only when its own request and the other side's request are gone and it
has seen the other side in FIFO reset. While a side is in FIFO reset, its
copy of the other side's pointer is held at 0. ``s_axis_tready`` stays 0 until
both sides have left their FIFO reset. The handshake completes whatever the
length of the reset, so the minimum lengths above serve only the reset
synchronizers and the lane pipelines.

The edge at which ``s_axis_tready`` rises follows from the synchronizer
depths and the steps of the handshake. Edges are counted on ``clk_sym`` from
the release of the reset released last, the first rising edge after it
being edge 1, and ``s_axis_tready`` is 1 after the edge given. Tc and Ts are
the ``clk_core`` and ``clk_sym`` periods, and θ (0 < θ <= Tc) is the time
from the release of ``rst_core_n`` to the next ``clk_core`` edge. Each
synchronizer below is taken to resolve at the first edge after its input
changes.

With ``rst_sym_n`` released last, the ``clk_sym`` reset synchronizer
releases that side at edge 3. It has seen the ``clk_core`` side in FIFO
reset throughout, so it records that side at edge 4 and leaves its own FIFO
reset at edge 5. The ``clk_core`` side takes the release through its
two-stage synchronizer and leaves at its third edge after edge 3, between
2 Tc and 3 Tc later, which lies between edges 4 and 5. The ``clk_sym`` side
takes that exit through two stages at edges 5 and 6, and ``s_axis_tready``
rises at edge 7 at any phase of the two clocks.

With ``rst_core_n`` released last, the ``clk_core`` reset synchronizer
releases that side at its third edge, θ + 2 Tc after the release. The
``clk_sym`` side has been in FIFO reset since the reset reached it, so the
``clk_core`` side records it at the next edge and leaves at the one after,
θ + 4 Tc after the release, 2.5 Ts to 3.125 Ts at the nominal periods. The
``clk_sym`` side takes that exit through two stages at the first two
``clk_sym`` edges after it, and ``s_axis_tready`` rises at the edge after
those. The first of them is edge 3, 4 or 5, so ``s_axis_tready`` rises at
edge 5, 6 or 7. The ``clk_sym`` side's own exit, two of its edges after the
``clk_core`` release reaches it, always comes earlier. A release of
``rst_core_n`` at a falling edge of ``clk_core`` (θ = Tc / 2) puts the exit
4.5 Tc after it, which gives edge 5 or 6.

With both resets asserted, the side whose reset ends first stays in FIFO
reset until the other side's release reaches it, so each path runs as it
does with that reset alone and the reset released last decides the edge.

A synchronizer that resolves one edge late delays the steps behind it by
one edge of its own clock. The latest edge with every synchronizer on the
path late is 10 with ``rst_sym_n`` released last (the reset synchronizer and
the ``clk_sym`` stages add one edge each, and the ``clk_core`` stages at
most one ``clk_sym`` edge), and 8 with ``rst_core_n`` released last. The
table gives the window, which holds at every phase for 1.5 < Ts / Tc < 5/3,
with ``clk_sym`` between 600 and 667 MHz at a 1.0 GHz ``clk_core``.

.. table:: Rise of ``s_axis_tready`` after a reset

   ================================================== ======== ======== ===============
   Reset released last, alone or after the other      Earliest Latest   Latest, late
                                                      edge     edge     synchronizers
   ================================================== ======== ======== ===============
   ``rst_sym_n``                                      7        7        10
   ``rst_core_n``                                     5        7        8
   ``rst_core_n``, at a falling edge of ``clk_core``  5        6        8
   ================================================== ======== ======== ===============

The FIFO is empty after every reset, so it has room when ``s_axis_tready``
rises.

3. Stream format
================

3.1 Beats and headers
---------------------

A beat is transferred at a rising edge of ``clk_sym`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. Every beat carries an
8-bit header in ``tdata[127:120]`` and 120 bits of payload in
``tdata[119:0]``.

.. table:: Beat header

   =========== ====== =============================================================
   Bits        Field  Meaning
   =========== ====== =============================================================
   127:126     kind   0 symbol, 1 coefficient, 2 beam entry, 3 dwell descriptor
   125:120     length number of beats in the packet (1 to 63) on a first beat,
                      and 0 on every other beat of the packet
   =========== ====== =============================================================

A beat with a nonzero length field is a first beat. A packet is a first
beat followed by length - 1 beats whose header is 0. ``s_axis_tlast`` must be
1 on the last beat and only there. Inside a packet the header of a beat is
not checked, because only the first beat's length and ``s_axis_tlast`` decide
where a packet ends. Reserved bits must be 0 and are ignored.

.. table:: Packet kinds

   ================ ====== ======================================================================
   Kind             Length First-beat payload and later beats
   ================ ====== ======================================================================
   symbol beat      1      beam, dwell number, count and six symbols (table below)
   coefficient      2..63  bank mask and first phase, then one coefficient row per beat
   beam entry       4      beam, then the 256-bit entry in three beats
   dwell descriptor 1      beam, dwell number, start time, length and step
   ================ ====== ======================================================================

.. table:: Symbol beat payload

   ======== =========== ===========================================================
   Bits     Field       Meaning
   ======== =========== ===========================================================
   119:114  beam        beam tag, 0 to 63
   113:110  dwell       dwell number of the descriptor that this beat serves
   109:107  count       symbols in this beat, 1 to 6
   106:96   reserved
   95:0     symbols     symbol i at bits 16i+15:16i, i = 0 to count - 1, symbol 0 first.
                        Slots from count to 5 are ignored.
   ======== =========== ===========================================================

.. table:: Coefficient packet

   ============ ========= ==============================================================
   Beat, bits   Field     Meaning
   ============ ========= ==============================================================
   0, 119:112   mask      bit k selects the coefficient bank of lane k
   0, 111:104   phase     phase of the first row, 0 to 255
   r, 119:0     row       row for phase (first + r - 1) mod 256, r = 1 to length - 1.
                          Tap j is at bits 10j+9:10j, j = 0 to TAPS - 1, signed.
                          Bits above tap TAPS - 1 are ignored.
   ============ ========= ==============================================================

.. table:: Beam entry packet

   ============ ========= ==============================================================
   Beat, bits   Field     Meaning
   ============ ========= ==============================================================
   0, 119:114   beam      beam whose entry is written
   1, 119:0     entry     entry[119:0]
   2, 119:0     entry     entry[239:120]
   3, 15:0      entry     entry[255:240]
   ============ ========= ==============================================================

A beam entry holds 15 window symbols, symbol p at ``entry[16p+15:16p]`` with
p = 0 the oldest, and the phase in ``entry[255:240]``, which is the upper 16
bits of the 24-bit timing fraction.

.. table:: Dwell descriptor payload

   ======== =========== ===========================================================
   Bits     Field       Meaning
   ======== =========== ===========================================================
   119:114  beam        beam of the dwell
   113:110  dwell       dwell number, carried again by the dwell's symbol beats
   109:62   start       value of ``sf_time`` at which the dwell starts
   61:38    length      dwell length L in clk_core cycles, 32 to 2^24 - 1
   37:14    step        symbol rate over 8 GS/s, in units of 2^-24, from 2,097,152 to 6,710,886
                        (0.125 to 0.4, that is 1.0 to 3.2 GBd)
   13:0     reserved
   ======== =========== ===========================================================

The framer numbers its dwells so that two successive descriptors never carry
the same dwell number.

3.2 Acceptance at the symbol interface
--------------------------------------

The ``clk_sym`` side writes every accepted beat into the 64-beat FIFO and
checks the packet against its length field. A packet becomes visible to the
core only when its last beat has arrived with ``s_axis_tlast`` at exactly the
beat that the length field names. The table lists what is dropped. Each drop
gives one pulse on ``stat_pkt_drop``, within 8 ``clk_core`` cycles.

.. table:: Drops at the symbol interface

   ============================================================== ==============================================
   Case                                                           Outcome
   ============================================================== ==============================================
   ``s_axis_tlast`` before the beat that length names             the packet so far is dropped, and the next beat is
                                                                  expected to be a first beat
   no ``s_axis_tlast`` on the beat that length names              the packet is dropped with that beat
   a beat whose length field is 0 where a first beat is expected  the beat is dropped
   ============================================================== ==============================================

A dropped packet leaves no trace in the FIFO. A packet of 63 beats fits the
FIFO whole, so ``s_axis_tready`` never waits on a packet's own tlast. Packets
are published to the core side at one beat per ``clk_sym`` cycle, so the core
side never sees more than one beat per ``clk_sym`` cycle.

3.3 Full FIFO
-------------

The FIFO holds 64 beats. A beat counts from the edge that takes it, also
while its packet is incomplete, until the core side has read it and the
read pointer has crossed back through its synchronizer. A beat dropped at
the edge that takes it never counts, and a dropped packet's beats stop
counting at the edge that drops it. ``s_axis_tready`` falls at the
``clk_sym`` edge that takes the 64th beat, so a 65th beat is never taken.
It rises at the third ``clk_sym`` edge after the core side reads a beat
(the fourth if the synchronizer resolves late). A full FIFO drops no beat
and changes no order. The core side reads a beat in every cycle in which
the parser can take one, so the FIFO stays full only while the parser holds
a beat at its head (section 4), and every beat behind that one waits with
it. The core side holds two more beats that it has read, so up to 66 beats
wait behind the last beat that the parser used.

4. Parser
=========

The parser takes packets from the FIFO in order, at most one beat per
``clk_core`` cycle. A packet whose length does not suit its kind (symbol beat
not 1 or count 0 or over 6, beam entry not 4, descriptor not 1, coefficient
under 2) is discarded whole and reported on ``stat_bad_pkt``. Only two
things make a beat wait at the FIFO head: a symbol beat that the gearbox has
no room for (section 6.4), and a beam entry write in the cycle of a save
(one cycle).

.. table:: Parser actions

   ================ ====================================================================================
   Kind             Action
   ================ ====================================================================================
   symbol beat      to the gearbox, held, or discarded, as section 6.4 states
   coefficient      applied only if no dwell is active or ending (section 6.6) and the queue head, if
                    any, starts at least 2 x length + 16 cycles after the cycle in which the parser reads
                    the first beat. Otherwise the whole packet is discarded, none of its rows is
                    written, and it is reported on ``stat_coef_drop``. The check is made only at
                    the first beat. Rows are written to every bank in the mask as they arrive.
   beam entry       written to the beam table (section 7.1), or rejected when the beam is the active
                    dwell's beam (``stat_entry_reject``)
   dwell descriptor entered into the descriptor queue, or dropped (section 5.1)
   ================ ====================================================================================

With nothing ahead in the FIFO and the parser not waiting, the parser reads
beat k of a packet (k = 0 for the first) in the cycle that begins at the
fourth ``clk_core`` edge after ``clk_sym`` edge k + 1, counted from the edge
that takes the packet's last beat, so the first beat is read 5 or 6 cycles
after that edge (one more if the synchronizer resolves late), also for the
first packet after a reset.

With the framer ahead, a dwell at up to 3.2 GBd on six-symbol beats carries
six non-symbol beats in a row read from cycle c + 2 on, the cycle in which
the restore takes its nine symbols from the gearbox (seven from cycle c + 3
on), and eight in a row later in the dwell, without an underrun. This holds for a dwell
that starts right behind another as well as for one that starts after a gap,
because the next dwell's beats enter the gearbox while the active dwell still
takes symbols (section 6.4). A beam entry packet is four non-symbol beats and
a descriptor one.

5. Dwells
=========

5.1 Descriptor queue
--------------------

Descriptors wait in a queue of 8 entries, in arrival order. The oldest entry
is the queue head. A descriptor is dropped and reported on ``stat_desc_drop``
in each case below, and has no other effect.

.. table:: Descriptor drops

   ========================================================= ===========================================
   Case                                                      Checked
   ========================================================= ===========================================
   the queue holds 8, also when the head leaves that cycle   on arrival
   step outside 2,097,152 to 6,710,886, or length under 32   on arrival
   start less than 16 cycles after sf_time                   on arrival
   start already passed (signed sf_time - start > 1)         at the head, in every cycle but its last one
                                                             in the queue
   start before the active dwell's end (signed difference)   at the head, in every cycle but its last one
                                                             in the queue
   beam entry not yet prefetched at the start                at the head, at its start
   ========================================================= ===========================================

All comparisons with ``sf_time`` use the signed 48-bit difference, so time
wraps cleanly at 2^48. The head is compared with ``sf_time`` as registered at
the input, one cycle late. A head therefore matches its start when
``sf_time`` - start is 1 (cycle c + 1 of section 5.2), and has passed from a
difference of 2 on. A starting head leaves the queue at the end of cycle
c + 2, so the next descriptor is the queue head from cycle c + 3.
``sf_time`` normally advances by one every cycle. When the payload reloads
it, a queued descriptor whose start has passed, or that reaches its start
before its entry is prefetched, is dropped at the head. A dwell in progress
runs its full length, unless a forward reload brings the next head to its
start during the dwell's flush. That head then starts, and the running
dwell's last sample cycle is cycle c + 2 of the new start. The end of a
dwell is start + L. A dwell may start in the cycle in which the previous one
ends. A descriptor must reach the queue at least 16 cycles before its start.
Because beats leave the FIFO in order, the framer sends a descriptor ahead
of the symbol beats of the dwell before it.

5.2 Dwell timeline
------------------

Let cycle c be the ``clk_core`` cycle in which ``sf_time`` equals the head's
start. The dwell's sample state is restored in cycle c + 3, and sample cycle
i (i = 0 to L - 1) is the state of cycle c + 3 + i. The eight samples of
sample cycle i appear on ``smp_data`` in cycle c + 14 + i with ``smp_valid``
high, so the dwell start latency is 14 cycles (the limit is 16), and
``smp_valid`` is high for exactly L cycles unless a reload cuts the dwell
short (section 5.1). Dwells that follow each other without a gap give an
unbroken ``smp_valid``.

5.3 Restore
-----------

In cycle c + 3 the window and accumulator take the dwell's state:

- window positions 0 to 5 take entry symbols 9 to 14 of the beam's entry,
- window positions 6 to 14 take the first nine symbols in the gearbox,
- the fraction f takes the entry's 16-bit phase as its upper bits, with the
  lower 8 bits 0,
- the step takes the descriptor's step.

Only the six newest saved symbols come back, as history. The nine that had
not yet passed the filter's centre when they were saved were sent in full in
the flush, so no symbol's centre tap is transmitted twice. The nine window
positions above them are filled with new symbols, which count among the
dwell's symbols.

5.4 Intake, flush and save
--------------------------

The last F sample cycles of a dwell are flush cycles, with

    F = the smallest integer with F x step >= 15 x 2^21 (F = 15 at 1.0 GBd, 5 at 3.2 GBd),

that is, the cycles in which the window moves at least 15 symbols. Let
s = L - F - 1 be the last intake cycle. The window takes symbols from the
gearbox in the moves into sample cycles 1 to s and zeros in the moves into
cycles s + 1 to L - 1. The state of sample cycle s, its 15 window symbols and
the upper 16 bits of its fraction, is written to the beam's entry in the
cycle of sample cycle s, c + 3 + s (the save).
The dwell therefore takes exactly

    N = 9 + sum over i = 0 .. s - 1 of floor(f_i + 8 x step)

symbols, where f_i is the fraction in sample cycle i (section 6.2), and the
framer must send exactly N symbols of the dwell, in order.

5.5 After the save
------------------

After the save the table serves the next descriptor's prefetch. If the
gearbox still holds symbols of the ending dwell, it discards them with one
``stat_beat_drop`` pulse and keeps the symbols of the queue head's dwell that
have already entered. It goes on filling with that dwell's symbols. A dwell
ends after sample cycle L - 1. Lanes stop when their pipelines are empty.

6. Samples
==========

6.1 Window
----------

The window W holds 15 symbols, position 0 the oldest. A move by n symbols
drops positions 0 to n - 1, shifts the rest down by n, and places the n
incoming symbols at positions 15 - n to 14 in arrival order.

6.2 Timing phase
----------------

The fraction f (24 bits) and the step (24 bits) are in units of 2^-24. In
sample cycle i, with u = f_i + 8 x step, the window moves by floor(u) (0 to
4) into cycle i + 1 and f_(i+1) = u mod 1. Lane k (k = 0 to 7) uses
v_k = f_i + k x step: its offset is floor(v_k) (0 to 3) and its phase is
floor(256 x (v_k mod 1)), the upper 8 fraction bits of v_k.

6.3 Lane sum
------------

Lane k forms, for I and for Q separately,

    acc = sum over j = 0 .. TAPS - 1 of c_k[phase][j] x W[offset + j]

in full precision, where c_k[p][j] is tap j of row p of bank k, and gives

    sample = saturate( floor((acc + 32) / 64) ) to -2048 .. 2047.

6.4 Gearbox and symbol beats
----------------------------

The gearbox holds up to 32 symbols in arrival order: first the symbols of
the dwell that takes them, then, while the active dwell takes symbols, those
of the queue head's dwell. A symbol beat is taken by the pair of its beam and
dwell number. Because the framer sends each dwell's beats in order, a beat
counts as the active dwell's only until a symbol beat of another pair has
been read during the active dwell's intake. A later beat with the active
dwell's pair is then taken as any other beat, so while the queue head has
the active dwell's pair, a beat of that pair read after a symbol beat of
another pair goes to the gearbox as the queue head's.

.. table:: Symbol beat routing

   ============================== ============================= ==============================
   Beat of                        While the active dwell takes  At any other time
                                  symbols
   ============================== ============================= ==============================
   the active dwell               gearbox, behind its own       discarded
                                  symbols
   the queue head's dwell         gearbox, behind all symbols   gearbox, behind all symbols
   any other dwell                discarded                     discarded
   ============================== ============================= ==============================

A dwell takes symbols through its last intake move. A discarded beat gives
one ``stat_beat_drop`` pulse. A beat goes to the gearbox only when all of its
symbols fit. The fit is judged against the gearbox level after that cycle's
restore, move or discard, so a beat can enter in the cycle that frees its
places, and its symbols can be taken from the next cycle on. The limits are:

- all symbols in the gearbox, at most 32,
- the queue head's symbols, at most A, both while the active dwell takes
  symbols and at any other time up to and including its restore cycle.

A is 32 for a head with F of 11 or less (step 2,859,753 or more) and 24 for
a head with F of 12 or more (F as in section 5.4). A dwell at F of 12 or more
takes at least 25 symbols, and one at F of 11 or less at least 33, so no
dwell fits whole in the gearbox before its start, and the beats behind it
wait at the FIFO head instead of being discarded as beats of a later dwell.
At 625 MHz a beat stream carries 0.625 beats per ``clk_core`` cycle, so a
dwell at r GBd needs beats of at least r / 0.625 symbols on average (5.12
at 3.2 GBd, 3.84 at 2.4 GBd), or it takes zeros however far ahead the framer
is.

The moves and the restore take only the taking dwell's own symbols. A move
that finds fewer of them than it needs takes zeros for the missing ones, and
the cycle is reported on ``stat_underrun``. The restore does the same when
the gearbox holds fewer than nine symbols. The save discards the active
dwell's leftover symbols only (section 5.5), and the queue head's symbols
become the symbols of the next dwell.

When the queue head is dropped while the gearbox holds its symbols, the
gearbox discards them in the cycle in which ``stat_desc_drop`` reports the
drop, with any beat of that head that the parser reads in the same cycle
(one ``stat_beat_drop`` pulse). The active dwell's symbols stay. Later beats
of the dropped head are discarded as other beats are. The new head's beats
go to the gearbox from the cycle after the last of those beats, or from the
cycle after the discard when none is left.

6.5 Sample order
----------------

``smp_data[24k+23:24k]`` holds lane k's sample. Within one cycle lane 0 is
the earliest sample in time and lane 7 the latest.

6.6 Coefficient banks
---------------------

Each lane reads its own bank of 256 rows. Bank k is read in every sample
cycle of a dwell. A coefficient packet is applied only when no dwell is
active, none has ended in the last 8 cycles and the queue head starts late
enough (section 4), so that a write never meets a read while ``sf_time``
advances by one per cycle. Section 7.2 gives the outcome after a reload.

7. Shared resources
===================

7.1 Beam table port
-------------------

The beam table has one port. When requests meet in one cycle the order is:
save, then configuration write, then prefetch. A configuration write waits
one cycle behind a save and is judged in the cycle in which it is made. A
prefetch waits one cycle behind a configuration write. The outcome of a
configuration write depends on its beam, as below, and the first row that
applies decides.

.. table:: Beam entry writes

   ====================================== ================================================================
   Beam of the write                      Outcome
   ====================================== ================================================================
   the active dwell's beam, from cycle    rejected, ``stat_entry_reject``. The table is unchanged, also
   c + 2 of its start to its last sample  when the same beam is the prefetched queue head.
   cycle
   the queue head's beam, once its        the table and the prefetched copy are both updated, also in the
   prefetch has been issued               cycle in which the prefetch returns the older entry, so the
                                          dwell starts with the written entry
   the queue head's beam, before its      the table is written, and the prefetch reads the written entry
   prefetch
   any other beam                         the table is written
   ====================================== ================================================================

A beam's entry may therefore be written before or after its descriptor
arrives, with the same result, up to cycle c + 1 of the dwell's start. A save and
a prefetch of the same beam (a beam that follows itself) are ordered, so the
next dwell restores the state just saved.

7.2 Other meeting points
------------------------

The table gives the outcome wherever other requests meet on one resource.

.. table:: Requests that meet

   ==================================== ==================================================================
   Requests                             Outcome
   ==================================== ==================================================================
   coefficient write and lane read      cannot meet while ``sf_time`` advances by one per cycle, because
                                        the check of section 4 leaves room for the whole packet. If a
                                        reload of ``sf_time`` lets a dwell start while rows of an applied
                                        packet are still written, a row write and a read of one bank can
                                        meet. The row is written and the read is not made, so that lane's
                                        sample in that cycle uses the bank's previous output word.
   descriptor arrival and queue head    the arrival joins the tail. Drops at the head act in the same
   leaving in one cycle                 cycle, and the two never change the same entry. An arrival at a
                                        full queue is dropped even though the head leaves (section 5.1).
   beat write and read of one FIFO      cannot meet, because the core side reads only published beats
   entry
   symbol beat of the queue head's      the beat enters the gearbox behind the active dwell's symbols when
   dwell and the active dwell's intake  it fits (section 6.4), and no later beat counts as the active
                                        dwell's. If the framer has sent it ahead of the active dwell's
                                        last beats, those are discarded and the active dwell takes zeros
                                        (``stat_underrun``) until its intake ends.
   ==================================== ==================================================================

8. Status outputs
=================

All status outputs are registers in the ``clk_core`` domain. Event flags are
high for one cycle per event, and two events of one kind in one cycle give
one pulse.

.. table:: Status outputs

   ====================== ====== ==========================================================================
   Output                 Width  Meaning
   ====================== ====== ==========================================================================
   ``stat_dwell_active``  1      high in cycles c + 3 to c + 2 + L of a dwell (its sample cycles)
   ``stat_beam``          6      the active dwell's beam while stat_dwell_active is high, else 0
   ``stat_pkt_drop``      1      a packet or beat dropped at the symbol interface (section 3.2)
   ``stat_bad_pkt``       1      a packet whose length does not suit its kind (section 4)
   ``stat_coef_drop``     1      a coefficient packet discarded (section 4)
   ``stat_entry_reject``  1      a beam entry write to the active beam (section 7.1)
   ``stat_desc_drop``     1      a descriptor dropped (section 5.1)
   ``stat_beat_drop``     1      a symbol beat or the ending dwell's leftover symbols discarded
   ``stat_underrun``      1      a window move or restore that took zeros for missing symbols
   ====================== ====== ==========================================================================

9. Configuration before use
===========================

The coefficient banks and the beam table are SRAMs with no reset, so their
contents are undefined after power-up. Every bank row that a dwell can read
and the entry of every beam that a dwell uses must be written before the
first dwell. Loading all 256 rows of all eight banks takes five coefficient
packets with a mask of 0xFF.

10. Test
========

With ``test_mode`` at 1, ``scan_clk`` clocks every register of both clock
domains. With ``scan_en`` at 1 every clock gate is open, the lanes' root gates
included, and the 20 scan chains shift from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 15 run
through the lanes (lane k holds chains 2k and 2k + 1), and chains 16 to 19
through the top's own registers.
