// ---------------------------------------------------------------------------
// gahnite_rrc_room_tb.sv
// Gearbox rooms against their own symbol count
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_room_tb;

  gahnite_rrc_tb bench ();

  localparam int     DEPTH        = 32;
  localparam int     RESTORE      = 9;

  // Head limit A, by the head's flush length F
  localparam int     AHEAD_WIDE   = 32;
  localparam int     AHEAD_NARROW = 24;
  localparam int     F_WIDE_MAX   = 11;
  localparam longint FLUSH_SPAN   = 15 * 2 ** 21;

  // -------------------------------------------------------------------------
  // Gearbox inputs, rooms and the beat at the parser
  // -------------------------------------------------------------------------

  wire             clock        = bench.dut.u_gearbox.clk;
  wire             reset_n      = bench.dut.u_gearbox.rst_n;
  wire             write        = bench.dut.u_gearbox.write;
  wire             write_next   = bench.dut.u_gearbox.write_next;
  wire             beat_discard = bench.dut.u_gearbox.beat_discard;
  wire [2:0]       write_count  = bench.dut.u_gearbox.write_count;
  wire [5:0][15:0] write_symbol = bench.dut.u_gearbox.write_symbol;
  wire             restore      = bench.dut.u_gearbox.restore;
  wire [4:0]       shift_select = bench.dut.u_gearbox.shift_select;
  wire             save         = bench.dut.u_gearbox.discard_leftover;
  wire             head_drop    = bench.dut.u_gearbox.discard_all || bench.dut.u_gearbox.discard_next;
  wire [8:0][15:0] symbol       = bench.dut.u_gearbox.symbol;
  wire [5:0]       room         = bench.dut.u_gearbox.room;
  wire [5:0]       room_next    = bench.dut.u_gearbox.room_next;
  wire             fit          = bench.dut.u_gearbox.fit;
  wire             fit_next     = bench.dut.u_gearbox.fit_next;

  wire [5:0]       beat_beam    = bench.dut.u_parser.beat_data[119:114];
  wire [3:0]       beat_dwell   = bench.dut.u_parser.beat_data[113:110];
  wire [5:0]       active_beam  = bench.dut.u_parser.active_beam;
  wire [3:0]       active_dwell = bench.dut.u_parser.active_dwell;
  wire             head_valid   = bench.dut.u_parser.head_valid;
  wire [5:0]       head_beam    = bench.dut.u_parser.head_beam;
  wire [3:0]       head_dwell   = bench.dut.u_parser.head_dwell;
  wire [22:0]      head_step    = bench.dut.u_dwell_seq.restore_step;
  wire             symbol_beat  = bench.dut.u_parser.symbol_beat;
  wire             beat_waiting = symbol_beat && bench.dut.u_parser.target;

  function automatic int head_limit(logic [22:0] step);
    for (int f = 1; f <= F_WIDE_MAX; f++)
      if (longint'(f) * longint'(step) >= FLUSH_SPAN)
        return AHEAD_WIDE;
    return AHEAD_NARROW;
  endfunction

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  // -------------------------------------------------------------------------
  // Own count of both parts
  // -------------------------------------------------------------------------

  // own holds the symbols of the dwell that takes them, next the queue
  // head's symbols behind them. taking runs from the cycle after a restore
  // to the save, which is the span of the active dwell's intake, and
  // passed is set once a symbol beat of another pair has been read in it.
  // All is sampled at the falling edge, ahead of the edge that acts on it.
  logic [15:0] own[$];
  logic [15:0] next[$];
  bit          taking;
  bit          passed;

  int checked;
  int mismatches;
  int room_checked;
  int next_checked;
  int head_cycles;
  int head_most;
  int narrow_cycles;
  int short_moves;
  int same_pair_beats;
  int taken;
  int leftover_discards;
  int kept_saves;
  int head_discards;
  int head_beats;
  int next_discards;
  int next_beats;

  initial begin
    taking            = 1'b0;
    passed            = 1'b0;
    checked           = 0;
    mismatches        = 0;
    room_checked      = 0;
    next_checked      = 0;
    head_cycles       = 0;
    head_most         = 0;
    narrow_cycles     = 0;
    short_moves       = 0;
    same_pair_beats   = 0;
    taken             = 0;
    leftover_discards = 0;
    kept_saves        = 0;
    head_discards     = 0;
    head_beats        = 0;
    next_discards     = 0;
    next_beats        = 0;
  end

  function automatic void mismatch(string what);
    mismatches++;
    bench.fail(what);
  endfunction

  // Symbols that a move or the restore takes, zeros past the own ones
  function automatic void check_taken(int count, string what);
    for (int j = 0; j < count; j++) begin
      logic [15:0] expected;

      expected = j < own.size() ? own[j] : 16'd0;
      taken++;
      if (symbol[j] !== expected)
        mismatch($sformatf("%s took symbol %0d as %h, expected %h, with %0d own and %0d head symbols",
                           what, j, symbol[j], expected, own.size(), next.size()));
    end
    for (int j = 0; j < count && own.size() > 0; j++)
      void'(own.pop_front());
  endfunction

  always @(negedge clock) begin
    if (reset_n !== 1'b1) begin
      own.delete();
      next.delete();
      taking = 1'b0;
      passed = 1'b0;
    end else begin
      bit    intake;
      bit    drop_all;
      bit    drop_next;
      bit    beat_active;
      bit    beat_next;
      bit    beat_taken;
      bit    pair_active;
      bit    pair_head;
      bit    beat_lost;
      int    move;
      int    limit;
      int    own_before;
      int    next_before;
      int    expected;
      int    expected_next;
      int    room_used;
      string after;

      intake      = taking && !save;
      drop_all    = head_drop && !intake;
      drop_next   = head_drop && intake;
      own_before  = own.size();
      next_before = next.size();
      limit       = head_limit(head_step);

      move = 0;
      for (int n = 0; n < 5; n++)
        if (shift_select[n])
          move = n;

      // Gearbox after this cycle's restore, move or discard
      if (drop_all) begin
        own.delete();
        next.delete();
        after = "head-drop discard";
      end else begin
        after = "hold";
        if (save) begin
          own  = next;
          next.delete();
          after = "leftover discard";
        end
        if (restore) begin
          check_taken(RESTORE, "restore");
          after = "restore";
        end else if (intake) begin
          if (move > own_before && next_before > 0)
            short_moves++;
          check_taken(move, $sformatf("move by %0d", move));
          after = $sformatf("move by %0d", move);
        end
        if (drop_next) begin
          next.delete();
          after = {"discard of the head's symbols with a ", after};
        end
      end

      // Rooms and the fit of the beat at the FIFO head. The parser reads
      // room_next only during intake, and no beat can use a room that
      // depends on A while the queue is empty.
      if (intake)
        expected = DEPTH - own.size() - next.size();
      else
        expected = own.size() > limit ? 0 : limit - own.size();
      expected_next = smaller(DEPTH - own.size() - next.size(), limit - next.size());
      if (expected_next < 0)
        expected_next = 0;

      checked++;
      if (intake || head_valid) begin
        room_checked++;
        if (room !== 6'(expected))
          mismatch($sformatf("room %0d, expected %0d, with %0d own and %0d head symbols (A %0d) after the %s",
                             room, expected, own.size(), next.size(), limit, after));
        if (fit !== (int'(write_count) <= expected))
          mismatch($sformatf("fit %b for %0d symbols, expected a room of %0d after the %s",
                             fit, write_count, expected, after));
      end
      if (intake && head_valid) begin
        next_checked++;
        if (limit == AHEAD_NARROW && limit - next.size() < DEPTH - own.size() - next.size())
          narrow_cycles++;
        if (room_next !== 6'(expected_next))
          mismatch($sformatf("room_next %0d, expected %0d, with %0d own and %0d head symbols (A %0d) after the %s",
                             room_next, expected_next, own.size(), next.size(), limit, after));
        if (fit_next !== (int'(write_count) <= expected_next))
          mismatch($sformatf("fit_next %b for %0d symbols, expected a room of %0d after the %s",
                             fit_next, write_count, expected_next, after));
      end

      // Beat read this cycle and its part. A beat of the active dwell's pair
      // read after a beat of another pair can only be the queue head's, and
      // is discarded when the head has another pair. Beats wait only for room.
      pair_active = beat_beam == active_beam && beat_dwell == active_dwell;
      pair_head   = head_valid && beat_beam == head_beam && beat_dwell == head_dwell;
      beat_active = intake && pair_active && !passed;
      beat_next   = intake && pair_head && !beat_active;
      beat_taken  = beat_active || beat_next || (!intake && pair_head);
      beat_lost   = drop_all || (drop_next && beat_next);
      room_used   = beat_next ? expected_next : expected;
      if (write && beat_next && pair_active)
        same_pair_beats++;
      if (beat_discard && beat_taken)
        mismatch($sformatf("beat of beam %0d dwell %0d discarded, expected to go to the gearbox", beat_beam, beat_dwell));
      else if (write && !beat_taken)
        mismatch($sformatf("beat of beam %0d dwell %0d written, expected to be discarded", beat_beam, beat_dwell));
      else if (symbol_beat && beat_taken && !write && int'(write_count) <= room_used)
        mismatch($sformatf("beat of beam %0d dwell %0d waited with a room of %0d for %0d symbols after the %s",
                           beat_beam, beat_dwell, room_used, write_count, after));
      if (write) begin
        if (int'(write_count) > room_used)
          mismatch($sformatf("beat of %0d symbols written with a room of %0d after the %s",
                             write_count, room_used, after));
        if (write_next !== beat_next)
          mismatch($sformatf("beat of beam %0d dwell %0d written as %s", beat_beam, beat_dwell,
                             write_next ? "the head's" : "the active dwell's"));
        if (!beat_lost)
          for (int k = 0; k < int'(write_count); k++)
            if (beat_next)
              next.push_back(write_symbol[k]);
            else
              own.push_back(write_symbol[k]);
      end

      // Discards with symbols to drop, and those with a beat at the head
      if (save && own_before != 0)
        leftover_discards++;
      if (save && next_before != 0)
        kept_saves++;
      if (drop_all && (own_before != 0 || next_before != 0 || write)) begin
        head_discards++;
        if (beat_waiting)
          head_beats++;
      end
      if (drop_next && (next_before != 0 || (write && beat_next))) begin
        next_discards++;
        if (write && beat_next)
          next_beats++;
      end
      if (next.size() > 0)
        head_cycles++;
      if (next.size() > head_most)
        head_most = next.size();

      passed = intake && (passed || ((write || beat_discard) && !pair_active));
      taking = restore || (taking && !save);
    end
  end

  // -------------------------------------------------------------------------
  // Directed head drop
  // -------------------------------------------------------------------------

  // +head_drop=CYCLE reloads sf_time forward for one cycle, so that the queue
  // head's start has passed and the head is dropped with its symbols in the
  // gearbox. The model has no reload, so the run ends a few cycles later,
  // before any output that the vectors give could differ.
  localparam int RELOAD_CYCLES = 4096;
  localparam int DROP_CYCLES   = 8;

  int drop_cycle = -1;

  initial
    if (!$value$plusargs("head_drop=%d", drop_cycle))
      drop_cycle = -1;

  always @(negedge clock) begin
    if (drop_cycle >= 0 && bench.cycle == drop_cycle)
      force bench.sf_time = bench.t0 + 48'(drop_cycle + RELOAD_CYCLES);
    else if (drop_cycle >= 0 && bench.cycle == drop_cycle + 1) begin
      release bench.sf_time;
      bench.sf_time = bench.t0 + 48'(bench.cycle);
    end else if (drop_cycle >= 0 && bench.cycle == drop_cycle + DROP_CYCLES)
      $finish;
  end

  final
    $display("ROOM %s checked=%0d mismatches=%0d room_checked=%0d next_checked=%0d head_held=%0d head_most=%0d narrow=%0d taken=%0d short_moves=%0d same_pair=%0d leftover_discards=%0d kept_saves=%0d head_discards=%0d head_beats=%0d next_discards=%0d next_beats=%0d",
             bench.test, checked, mismatches, room_checked, next_checked, head_cycles, head_most, narrow_cycles, taken, short_moves, same_pair_beats,
             leftover_discards, kept_saves, head_discards, head_beats, next_discards, next_beats);

endmodule
