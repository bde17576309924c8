// ---------------------------------------------------------------------------
// gahnite_rrc_room_tb.sv
// Gearbox room against its own fill count
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_room_tb;

  gahnite_rrc_tb bench ();

  localparam int DEPTH   = 32;
  localparam int AHEAD   = 16;
  localparam int RESTORE = 9;

  // -------------------------------------------------------------------------
  // Gearbox inputs and the room offered to the parser
  // -------------------------------------------------------------------------

  wire       clock        = bench.dut.u_gearbox.clk;
  wire       reset_n      = bench.dut.u_gearbox.rst_n;
  wire       write        = bench.dut.u_gearbox.write;
  wire [2:0] write_count  = bench.dut.u_gearbox.write_count;
  wire       restore      = bench.dut.u_gearbox.restore;
  wire [4:0] shift_select = bench.dut.u_gearbox.shift_select;
  wire       save         = bench.dut.u_gearbox.discard_leftover;
  wire       head_drop    = bench.dut.u_gearbox.discard_all;
  wire [5:0] room         = bench.dut.u_parser.gearbox_room;
  wire       beat_waiting = bench.dut.u_parser.symbol_beat && bench.dut.u_parser.target;

  // -------------------------------------------------------------------------
  // Own fill count
  // -------------------------------------------------------------------------

  // taking is high from the cycle after a restore up to the save, the span
  // in which the active dwell takes symbols and the limit is the depth.
  // Both are sampled at the falling edge, ahead of the edge that acts on
  // them.
  int fill;
  bit taking;

  int checked;
  int mismatches;
  int leftover_discards;
  int leftover_beats;
  int head_discards;
  int head_beats;

  initial begin
    fill              = 0;
    taking            = 1'b0;
    checked           = 0;
    mismatches        = 0;
    leftover_discards = 0;
    leftover_beats    = 0;
    head_discards     = 0;
    head_beats        = 0;
  end

  always @(negedge clock) begin
    if (reset_n !== 1'b1) begin
      fill   = 0;
      taking = 1'b0;
    end else begin
      int    move;
      int    level;
      int    limit;
      int    expected;
      string after;

      move = 0;
      for (int n = 0; n < 5; n++)
        if (shift_select[n])
          move = n;

      // Level after this cycle's restore, move or discard
      if (head_drop) begin
        level = 0;
        after = "head-drop discard";
      end else if (save) begin
        level = 0;
        after = "leftover discard";
      end else if (restore) begin
        level = fill > RESTORE ? fill - RESTORE : 0;
        after = "restore";
      end else if (taking) begin
        level = fill > move ? fill - move : 0;
        after = $sformatf("move by %0d", move);
      end else begin
        level = fill;
        after = "hold";
      end

      limit    = taking && !save ? DEPTH : AHEAD;
      expected = level > limit ? 0 : limit - level;

      checked++;
      if (room !== 6'(expected)) begin
        mismatches++;
        bench.fail($sformatf("room offered to the parser %0d, expected %0d, %0d - %0d after the %s of a gearbox of %0d",
                             room, expected, limit, level, after, fill));
      end

      // Discards with symbols to drop, and those with a beat at the head
      if (save && fill != 0) begin
        leftover_discards++;
        if (beat_waiting)
          leftover_beats++;
      end
      if (head_drop && (fill != 0 || write)) begin
        head_discards++;
        if (beat_waiting)
          head_beats++;
      end

      fill   = head_drop ? 0 : level + (write ? int'(write_count) : 0);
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
    $display("ROOM %s checked=%0d mismatches=%0d leftover_discards=%0d leftover_beats=%0d head_discards=%0d head_beats=%0d",
             bench.test, checked, mismatches, leftover_discards, leftover_beats, head_discards, head_beats);

endmodule
