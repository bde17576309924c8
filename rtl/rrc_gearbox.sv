// ---------------------------------------------------------------------------
// rrc_gearbox.sv
// Thirty-two-symbol buffer between symbol beats and window
// ---------------------------------------------------------------------------

module rrc_gearbox (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             write_next,
  input  logic [2:0]       write_count,
  input  logic [5:0][15:0] write_symbol,
  output logic             fit,
  output logic             fit_next,
  input  logic             ahead_wide,
  input  logic             beat_discard,
  input  logic             restore,
  input  logic             intake,
  input  logic [4:0]       shift_select,
  input  logic             discard_leftover,
  input  logic             discard_all,
  input  logic             discard_next,
  output logic [8:0][15:0] symbol,
  output logic             stat_beat_drop,
  output logic             stat_underrun
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][15:0] entry_q;
  logic [4:0]             write_pointer_q;
  logic [DEPTH-1:0]       read_pointer_q;
  logic [5:0]             fill_q;
  logic [5:0]             next_q;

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

  // While the active dwell takes symbols, the queue head's symbols are kept
  // behind its own and counted apart in next_q. A head drop in that time
  // takes the write pointer back over them.
  logic [7:0][15:0] beat_symbol;
  logic [5:0]       added;
  logic [5:0]       added_next;
  logic [4:0]       boundary;
  logic [4:0]       write_pointer_next;

  assign beat_symbol        = {32'd0, write_symbol};
  assign added              = write ? {3'd0, write_count} : 6'd0;
  assign added_next         = write_next && !discard_next ? added : 6'd0;
  assign boundary           = write_pointer_q - next_q[4:0];

  // The write decides late, so both pointers are formed ahead of it
  logic [4:0] write_base;
  logic [4:0] write_end;

  assign write_base         = discard_next ? boundary : write_pointer_q;
  assign write_end          = write_base + {2'b0, write_count};
  assign write_pointer_next = write && !(discard_next && write_next) ? write_end : write_base;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [4:0] slot;

    assign slot = 5'(e) - write_base;

    always_ff @(posedge clk) begin
      if (write && slot < {2'b0, write_count}) begin
        entry_q[e] <= beat_symbol[slot[2:0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------

  // fill_q counts the symbols of the dwell that takes them, from the read
  // pointer to the boundary. Each level is that fill after the symbols that
  // the cycle takes out, and the next fill is that level plus its own beat.
  logic [DEPTH-1:0] empty_pointer;
  logic [DEPTH-1:0] restore_pointer;
  logic [5:0]       restore_level;

  assign empty_pointer   = {{(DEPTH-1){1'b0}}, 1'b1} << boundary;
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

  // Cycles without an intake move. After a head drop outside the intake
  // the gearbox is empty behind any beat written in the same cycle.
  logic             fixed;
  logic [DEPTH-1:0] fixed_pointer;
  logic [5:0]       fixed_level;

  assign fixed = discard_all || discard_leftover || restore || !intake;

  always_comb begin
    if (discard_all) begin
      fixed_pointer = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer_q;
      fixed_level   = 6'd0;
    end else if (discard_leftover) begin
      fixed_pointer = empty_pointer;
      fixed_level   = next_q;
    end else if (restore) begin
      fixed_pointer = restore_pointer;
      fixed_level   = restore_level;
    end else begin
      fixed_pointer = read_pointer_q;
      fixed_level   = fill_q;
    end
  end

  // Rooms after this cycle's restore, move or discard, so a beat enters in
  // the cycle that frees its places. The queue head's symbols are held to
  // A (ahead), so no dwell fits whole ahead of its start, and the beats
  // behind it wait at the FIFO head instead of being discarded as beats of
  // a later dwell. Only the intake moves, and every fixed cycle lies outside
  // it.
  logic [5:0]       ahead;
  logic [5:0]       next_level;
  logic [5:0]       room_head;
  logic [4:0][5:0]  option_room;
  logic [4:0][5:0]  option_room_next;
  logic [4:0][5:0]  option_written;
  logic [5:0]       fixed_room;

  assign ahead      = ahead_wide ? 6'(DEPTH) : 6'd24;
  assign next_level = discard_next ? 6'd0 : next_q;
  assign room_head  = next_level > ahead ? 6'd0 : ahead - next_level;
  assign fixed_room = fixed_level > ahead ? 6'd0 : ahead - fixed_level;

  for (genvar n = 0; n < 5; n++) begin : g_option
    logic [5:0] total_room;

    assign total_room          = 6'(DEPTH) - move_level[n] - next_level;
    assign option_room[n]      = total_room;
    assign option_room_next[n] = room_head < total_room ? room_head : total_room;
    assign option_written[n]   = move_level[n] + {3'd0, write_count};
  end

  // The fits are the same sums against constants, formed from registers
  // and the offered beat's count, because the parser's ready and the
  // gearbox write hang on them and the carry comes late.
  logic [6:0] with_all;
  logic [6:0] with_next;
  logic [6:0] with_own;
  logic [4:0] option_fit;
  logic       fixed_fit;
  logic       head_fits;

  assign with_all  = {1'b0, fill_q} + {1'b0, next_level} + 7'(write_count);
  assign with_next = {1'b0, next_level} + 7'(write_count);
  assign with_own  = {1'b0, fill_q} + 7'(write_count);
  assign head_fits = with_next <= {1'b0, ahead};

  for (genvar n = 0; n < 5; n++) begin : g_fit
    assign option_fit[n] = with_all <= 7'(DEPTH + n) && with_next <= 7'(DEPTH);
  end

  always_comb begin
    if (discard_all) begin
      fixed_fit = 1'b1;
    end else if (discard_leftover) begin
      fixed_fit = head_fits;
    end else if (restore) begin
      fixed_fit = with_own <= {1'b0, ahead} + 7'd9;
    end else begin
      fixed_fit = with_own <= {1'b0, ahead};
    end
  end

  logic [DEPTH-1:0] read_pointer_next;
  logic [5:0]       level;
  logic [5:0]       level_written;
  logic [5:0]       room;
  logic [5:0]       room_next;
  logic             move_fit;

  always_comb begin
    read_pointer_next = {DEPTH{fixed}} & fixed_pointer;
    level             = {6{fixed}} & fixed_level;
    level_written     = {6{fixed}} & (fixed_level + {3'd0, write_count});
    room              = {6{fixed}} & fixed_room;
    room_next         = {6{fixed}} & fixed_room;
    move_fit          = 1'b0;
    for (int n = 0; n < 5; n++) begin
      read_pointer_next = read_pointer_next | ({DEPTH{!fixed && shift_select[n]}} & move_pointer[n]);
      level             = level | ({6{!fixed && shift_select[n]}} & move_level[n]);
      level_written     = level_written | ({6{!fixed && shift_select[n]}} & option_written[n]);
      room              = room | ({6{!fixed && shift_select[n]}} & option_room[n]);
      room_next         = room_next | ({6{!fixed && shift_select[n]}} & option_room_next[n]);
      move_fit          = move_fit | (shift_select[n] && option_fit[n]);
    end
    if (discard_all && write) begin
      read_pointer_next = {{(DEPTH-1){1'b0}}, 1'b1} << write_end;
    end
  end

  assign fit      = fixed ? fixed_fit : move_fit;
  assign fit_next = fixed ? fixed_fit : move_fit && head_fits;

  logic [5:0] fill_next;
  logic [5:0] next_next;

  assign fill_next = discard_all ? 6'd0 : write && !write_next ? level_written : level;
  assign next_next = discard_all || discard_leftover || discard_next ? 6'd0 : next_q + added_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 5'd0;
      read_pointer_q  <= {{(DEPTH-1){1'b0}}, 1'b1};
      fill_q          <= 6'd0;
      next_q          <= 6'd0;
    end else begin
      write_pointer_q <= write_pointer_next;
      read_pointer_q  <= read_pointer_next;
      fill_q          <= fill_next;
      next_q          <= next_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic underrun;
  logic leftover_drop;

  assign underrun      = (intake && |(shift_select[4:1] & move_short)) || (restore && fill_q < 6'd9);
  assign leftover_drop = (discard_leftover && fill_q != 6'd0)
                      || (discard_all && (fill_q != 6'd0 || next_q != 6'd0 || write))
                      || (discard_next && (next_q != 6'd0 || (write && write_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_beat_drop <= 1'b0;
      stat_underrun  <= 1'b0;
    end else begin
      stat_beat_drop <= beat_discard || leftover_drop;
      stat_underrun  <= underrun;
    end
  end

  // A beat is offered only when all its symbols fit, and head beats come
  // behind the active dwell's only while it takes symbols.
  assert property (@(posedge clk) disable iff (!rst_n) !write || {3'd0, write_count} <= (write_next ? room_next : room));
  assert property (@(posedge clk) disable iff (!rst_n) fit == ({3'd0, write_count} <= room) && fit_next == ({3'd0, write_count} <= room_next));
  assert property (@(posedge clk) disable iff (!rst_n) !write_next || intake);
  assert property (@(posedge clk) disable iff (!rst_n) intake || discard_leftover || next_q == 6'd0);

endmodule
