// ---------------------------------------------------------------------------
// rrc_parser.sv
// Packet decoder between input FIFO and core units
// ---------------------------------------------------------------------------

module rrc_parser #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [127:0]       beat_data,
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic               beat_flush,
  input  logic               intake,
  input  logic [5:0]         active_beam,
  input  logic [3:0]         active_dwell,
  input  logic               head_valid,
  input  logic [5:0]         head_beam,
  input  logic [3:0]         head_dwell,
  input  logic               gearbox_fit,
  input  logic               gearbox_fit_next,
  output logic               symbol_write,
  output logic               symbol_next,
  output logic [2:0]         symbol_count,
  output logic [5:0][15:0]   symbol_data,
  output logic               symbol_discard,
  output logic               descriptor_valid,
  output logic [5:0]         descriptor_beam,
  output logic [3:0]         descriptor_dwell,
  output logic [47:0]        descriptor_start,
  output logic [23:0]        descriptor_length,
  output logic [23:0]        descriptor_step,
  output logic               entry_write,
  output logic [5:0]         entry_beam,
  output logic [255:0]       entry_data,
  input  logic               entry_ready,
  output logic [5:0]         coef_length,
  input  logic               coef_allowed,
  output logic [7:0]         coef_write,
  output logic [7:0]         coef_address,
  output logic [TAPS*10-1:0] coef_data,
  output logic               stat_bad_pkt,
  output logic               stat_coef_drop
);

  localparam logic [1:0] KIND_SYMBOL      = 2'd0;
  localparam logic [1:0] KIND_COEFFICIENT = 2'd1;
  localparam logic [1:0] KIND_ENTRY       = 2'd2;
  localparam logic [1:0] KIND_DESCRIPTOR  = 2'd3;

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------

  logic [5:0] remaining_q;
  logic [1:0] kind_q;
  logic       skip_q;

  logic [1:0] kind;
  logic [5:0] length;
  logic [2:0] count;
  logic       first;
  logic       bad;

  assign kind   = beat_data[127:126];
  assign length = beat_data[125:120];
  assign count  = beat_data[109:107];
  assign first  = remaining_q == 6'd0;

  always_comb begin
    case (kind)
      KIND_SYMBOL:      bad = length != 6'd1 || count == 3'd0 || count > 3'd6;
      KIND_COEFFICIENT: bad = length < 6'd2;
      KIND_ENTRY:       bad = length != 6'd4;
      default:          bad = length != 6'd1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Symbol beats
  // ---------------------------------------------------------------------------

  // While the active dwell takes symbols, the queue head's beats go in
  // behind its own and are judged against their own room. The framer sends
  // each dwell's beats in order, so once a beat of another pair has been
  // read, no later beat belongs to the active dwell: a beat of the active
  // dwell's pair read after that goes in as the queue head's, where the
  // head has that pair.
  logic active_over_q;
  logic active_pair;
  logic active_match;
  logic head_match;
  logic next_beat;
  logic target;
  logic symbol_beat;
  logic symbol_wait;

  assign active_pair  = beat_data[119:114] == active_beam && beat_data[113:110] == active_dwell;
  assign active_match = intake && !active_over_q && active_pair;
  assign head_match   = head_valid && beat_data[119:114] == head_beam && beat_data[113:110] == head_dwell;
  assign next_beat    = intake && head_match && !active_match;
  assign target       = active_match || head_match;
  assign symbol_beat  = beat_valid && first && kind == KIND_SYMBOL && !bad;
  assign symbol_wait  = target && !(next_beat ? gearbox_fit_next : gearbox_fit);

  assign symbol_write   = symbol_beat && target && !symbol_wait;
  assign symbol_next    = next_beat;
  assign symbol_discard = symbol_beat && !target;

  always_ff @(posedge clk) begin
    if (!rst_n || !intake) begin
      active_over_q <= 1'b0;
    end else if (symbol_beat && !symbol_wait && !active_pair) begin
      active_over_q <= 1'b1;
    end
  end
  assign symbol_count   = count;
  assign symbol_data    = beat_data[95:0];

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  assign descriptor_valid  = beat_valid && first && kind == KIND_DESCRIPTOR && !bad;
  assign descriptor_beam   = beat_data[119:114];
  assign descriptor_dwell  = beat_data[113:110];
  assign descriptor_start  = beat_data[109:62];
  assign descriptor_length = beat_data[61:38];
  assign descriptor_step   = beat_data[37:14];

  // ---------------------------------------------------------------------------
  // Beam entries
  // ---------------------------------------------------------------------------

  logic [5:0]   entry_beam_q;
  logic [239:0] entry_stage_q;
  logic         entry_beat;

  assign entry_beat  = beat_valid && !first && !skip_q && kind_q == KIND_ENTRY;
  assign entry_write = entry_beat && remaining_q == 6'd1;
  assign entry_beam  = entry_beam_q;
  assign entry_data  = {beat_data[15:0], entry_stage_q};

  always_ff @(posedge clk) begin
    if (beat_valid && first) begin
      entry_beam_q <= beat_data[119:114];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_beat && remaining_q == 6'd3) begin
      entry_stage_q[119:0] <= beat_data[119:0];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_beat && remaining_q == 6'd2) begin
      entry_stage_q[239:120] <= beat_data[119:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient rows
  // ---------------------------------------------------------------------------

  logic [7:0] bank_mask_q;
  logic [7:0] row_phase_q;
  logic       coef_first;
  logic       coef_row;

  assign coef_first  = beat_valid && first && kind == KIND_COEFFICIENT && !bad;
  assign coef_row    = beat_valid && !first && !skip_q && kind_q == KIND_COEFFICIENT;
  assign coef_length = length;

  always_ff @(posedge clk) begin
    if (coef_first) begin
      bank_mask_q <= beat_data[119:112];
      row_phase_q <= beat_data[111:104];
    end else if (coef_row) begin
      row_phase_q <= row_phase_q + 8'd1;
    end
  end

  assign coef_write   = {8{coef_row}} & bank_mask_q;
  assign coef_address = row_phase_q;
  assign coef_data    = beat_data[TAPS*10-1:0];

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // The FIFO head is a register, so the ready path starts at a flop.
  logic consume;

  assign consume    = !(symbol_beat && symbol_wait) && !(entry_write && !entry_ready);
  assign beat_ready = consume;

  always_ff @(posedge clk) begin
    if (!rst_n || beat_flush) begin
      remaining_q <= 6'd0;
      kind_q      <= KIND_SYMBOL;
      skip_q      <= 1'b0;
    end else if (beat_valid && consume) begin
      if (first) begin
        remaining_q <= length - 6'd1;
        kind_q      <= kind;
        skip_q      <= bad || (kind == KIND_COEFFICIENT && !coef_allowed);
      end else begin
        remaining_q <= remaining_q - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_bad_pkt   <= 1'b0;
      stat_coef_drop <= 1'b0;
    end else begin
      stat_bad_pkt   <= beat_valid && first && bad;
      stat_coef_drop <= coef_first && !coef_allowed;
    end
  end

endmodule
