// ---------------------------------------------------------------------------
// rrc_gearbox.sv
// Thirty-two-symbol buffer between symbol beats and window
// ---------------------------------------------------------------------------

module rrc_gearbox (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [2:0]       write_count,
  input  logic [5:0][15:0] write_symbol,
  output logic [5:0]       room,
  input  logic             beat_discard,
  input  logic             restore,
  input  logic             intake,
  input  logic [4:0]       shift_select,
  input  logic             discard_leftover,
  input  logic             discard_all,
  output logic [8:0][15:0] symbol,
  output logic             stat_beat_drop,
  output logic             stat_underrun
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][15:0] entry_q;
  logic [4:0]             write_pointer_q;
  logic [DEPTH-1:0]       read_pointer_q;
  logic [5:0]             fill_q;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input int amount);
    return (value << amount) | (value >> (DEPTH - amount));
  endfunction

  // ---------------------------------------------------------------------------
  // Oldest symbols
  // ---------------------------------------------------------------------------

  // The read pointer is one-hot, so each output is an AND-OR over the entries
  // and never waits for the carry.
  for (genvar j = 0; j < 9; j++) begin : g_symbol
    logic [15:0] candidate;

    always_comb begin
      candidate = '0;
      for (int e = 0; e < DEPTH; e++) begin
        candidate = candidate | ({16{read_pointer_q[e]}} & entry_q[(e+j)%DEPTH]);
      end
    end

    assign symbol[j] = fill_q > 6'(j) ? candidate : 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Beat write
  // ---------------------------------------------------------------------------

  logic [7:0][15:0] beat_symbol;
  logic [5:0]       added;
  logic [4:0]       write_pointer_next;

  assign beat_symbol        = {32'd0, write_symbol};
  assign added              = write ? {3'd0, write_count} : 6'd0;
  assign write_pointer_next = write_pointer_q + added[4:0];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [4:0] slot;

    assign slot = 5'(e) - write_pointer_q;

    always_ff @(posedge clk) begin
      if (write && slot < {2'b0, write_count}) begin
        entry_q[e] <= beat_symbol[slot[2:0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------

  // Each level is the fill after the symbols that the cycle takes out, and
  // the next fill is that level plus the beat written.
  logic [DEPTH-1:0] empty_pointer;
  logic [DEPTH-1:0] restore_pointer;
  logic [5:0]       restore_level;

  assign empty_pointer   = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer_q;
  assign restore_pointer = fill_q > 6'd9 ? rotate(read_pointer_q, 9) : empty_pointer;
  assign restore_level   = fill_q > 6'd9 ? fill_q - 6'd9 : 6'd0;

  // Moves by 0 to 4 symbols, one per value of the carry
  logic [4:0][DEPTH-1:0] move_pointer;
  logic [4:0][5:0]       move_level;
  logic [4:1]            move_short;

  for (genvar n = 0; n < 5; n++) begin : g_move
    assign move_pointer[n] = fill_q > 6'(n) ? rotate(read_pointer_q, n) : empty_pointer;
    assign move_level[n]   = fill_q > 6'(n) ? fill_q - 6'(n) : 6'd0;
  end

  for (genvar n = 1; n < 5; n++) begin : g_short
    assign move_short[n] = fill_q < 6'(n);
  end

  // Cycles without an intake move
  logic             fixed;
  logic [DEPTH-1:0] fixed_pointer;
  logic [5:0]       fixed_level;

  assign fixed = discard_all || discard_leftover || restore || !intake;

  always_comb begin
    if (discard_all) begin
      fixed_pointer = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer_next;
      fixed_level   = 6'd0;
    end else if (discard_leftover) begin
      fixed_pointer = empty_pointer;
      fixed_level   = 6'd0;
    end else if (restore) begin
      fixed_pointer = restore_pointer;
      fixed_level   = restore_level;
    end else begin
      fixed_pointer = read_pointer_q;
      fixed_level   = fill_q;
    end
  end

  logic [DEPTH-1:0] read_pointer_next;
  logic [5:0]       level;
  logic [5:0]       fill_next;

  always_comb begin
    read_pointer_next = {DEPTH{fixed}} & fixed_pointer;
    level             = {6{fixed}} & fixed_level;
    for (int n = 0; n < 5; n++) begin
      read_pointer_next = read_pointer_next | ({DEPTH{!fixed && shift_select[n]}} & move_pointer[n]);
      level             = level | ({6{!fixed && shift_select[n]}} & move_level[n]);
    end
  end

  // The room offered to the parser counts the gearbox after this cycle's
  // restore, move or discard, so a beat enters in the cycle that frees its
  // places. A beat written in a head drop's cycle is discarded with the rest.
  // Before its start a dwell takes at most 16 symbols. A short dwell then
  // never fits whole ahead of its start, and the beats behind it wait at the
  // FIFO head instead of being discarded as beats of a later dwell.
  localparam int AHEAD = 16;

  logic [5:0] limit;

  assign limit     = intake ? 6'(DEPTH) : 6'(AHEAD);
  assign room      = level > limit ? 6'd0 : limit - level;
  assign fill_next = discard_all ? 6'd0 : level + added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 5'd0;
      read_pointer_q  <= {{(DEPTH-1){1'b0}}, 1'b1};
      fill_q          <= 6'd0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q  <= read_pointer_next;
      fill_q          <= fill_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic underrun;
  logic leftover_drop;

  assign underrun      = (intake && |(shift_select[4:1] & move_short)) || (restore && fill_q < 6'd9);
  assign leftover_drop = (discard_leftover && fill_q != 6'd0) || (discard_all && (fill_q != 6'd0 || write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_beat_drop <= 1'b0;
      stat_underrun  <= 1'b0;
    end else begin
      stat_beat_drop <= beat_discard || leftover_drop;
      stat_underrun  <= underrun;
    end
  end

  // A beat is offered only when all its symbols fit.
  assert property (@(posedge clk) disable iff (!rst_n) !write || {3'd0, write_count} <= room);

endmodule
