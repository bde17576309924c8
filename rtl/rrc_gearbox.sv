// ---------------------------------------------------------------------------
// rrc_gearbox.sv
// Sixteen-symbol buffer between symbol beats and window
// ---------------------------------------------------------------------------

module rrc_gearbox (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [2:0]       write_count,
  input  logic [5:0][15:0] write_symbol,
  output logic [4:0]       room,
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

  logic [15:0][15:0] entry_q;
  logic [3:0]        write_pointer_q;
  logic [15:0]       read_pointer_q;
  logic [4:0]        fill_q;

  function automatic logic [15:0] rotate(input logic [15:0] value, input int amount);
    return (value << amount) | (value >> (16 - amount));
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
      for (int e = 0; e < 16; e++) begin
        candidate = candidate | ({16{read_pointer_q[e]}} & entry_q[(e+j)%16]);
      end
    end

    assign symbol[j] = fill_q > 5'(j) ? candidate : 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Beat write
  // ---------------------------------------------------------------------------

  logic [7:0][15:0] beat_symbol;
  logic [4:0]       added;
  logic [3:0]       write_pointer_next;

  assign beat_symbol        = {32'd0, write_symbol};
  assign added              = write ? {2'd0, write_count} : 5'd0;
  assign write_pointer_next = write_pointer_q + added[3:0];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [3:0] slot;

    assign slot = 4'(e) - write_pointer_q;

    always_ff @(posedge clk) begin
      if (write && slot < {1'b0, write_count}) begin
        entry_q[e] <= beat_symbol[slot[2:0]];
      end
    end
  end

  assign room = 5'd16 - fill_q;

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------

  logic [15:0] empty_pointer;
  logic [15:0] restore_pointer;
  logic [4:0]  restore_fill;

  assign empty_pointer   = 16'd1 << write_pointer_q;
  assign restore_pointer = fill_q > 5'd9 ? rotate(read_pointer_q, 9) : empty_pointer;
  assign restore_fill    = (fill_q > 5'd9 ? fill_q - 5'd9 : 5'd0) + added;

  // Moves by 0 to 4 symbols, one per value of the carry
  logic [4:0][15:0] move_pointer;
  logic [4:0][4:0]  move_fill;
  logic [4:1]       move_short;

  for (genvar n = 0; n < 5; n++) begin : g_move
    assign move_pointer[n] = fill_q > 5'(n) ? rotate(read_pointer_q, n) : empty_pointer;
    assign move_fill[n]    = (fill_q > 5'(n) ? fill_q - 5'(n) : 5'd0) + added;
  end

  for (genvar n = 1; n < 5; n++) begin : g_short
    assign move_short[n] = fill_q < 5'(n);
  end

  // Cycles without an intake move
  logic        fixed;
  logic [15:0] fixed_pointer;
  logic [4:0]  fixed_fill;

  assign fixed = discard_all || discard_leftover || restore || !intake;

  always_comb begin
    if (discard_all) begin
      fixed_pointer = 16'd1 << write_pointer_next;
      fixed_fill    = 5'd0;
    end else if (discard_leftover) begin
      fixed_pointer = empty_pointer;
      fixed_fill    = added;
    end else if (restore) begin
      fixed_pointer = restore_pointer;
      fixed_fill    = restore_fill;
    end else begin
      fixed_pointer = read_pointer_q;
      fixed_fill    = fill_q + added;
    end
  end

  logic [15:0] read_pointer_next;
  logic [4:0]  fill_next;

  always_comb begin
    read_pointer_next = {16{fixed}} & fixed_pointer;
    fill_next         = {5{fixed}} & fixed_fill;
    for (int n = 0; n < 5; n++) begin
      read_pointer_next = read_pointer_next | ({16{!fixed && shift_select[n]}} & move_pointer[n]);
      fill_next         = fill_next | ({5{!fixed && shift_select[n]}} & move_fill[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 16'd1;
      fill_q          <= 5'd0;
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

  assign underrun      = (intake && |(shift_select[4:1] & move_short)) || (restore && fill_q < 5'd9);
  assign leftover_drop = (discard_leftover && fill_q != 5'd0) || (discard_all && (fill_q != 5'd0 || write));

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
  assert property (@(posedge clk) disable iff (!rst_n) !write || {2'd0, write_count} <= room);

endmodule
