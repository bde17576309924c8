// ---------------------------------------------------------------------------
// rrc_window.sv
// Fifteen-symbol window and its lane delay
// ---------------------------------------------------------------------------

module rrc_window (
  input  logic             clk,
  input  logic             restore,
  input  logic [5:0][15:0] restore_history,
  input  logic [8:0][15:0] gearbox_symbol,
  input  logic             sample_active,
  input  logic             intake,
  input  logic [4:0]       shift_select,
  input  logic             phase_valid,
  output logic [239:0]     window,
  output logic [239:0]     lane_window
);

  // The keep attribute holds the register name through flattening, for the
  // clock tree and timing scripts.
  (* keep *) logic [14:0][15:0] window_q;
  logic [14:0][15:0] window_delay_q;
  logic [14:0][15:0] lane_window_q;

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  // Nothing below depends on the accumulator carry. Only the final select
  // does, to keep the carry path to these 240 flops short.
  logic [3:0][15:0] incoming;

  for (genvar j = 0; j < 4; j++) begin : g_incoming
    assign incoming[j] = intake ? gearbox_symbol[j] : 16'd0;
  end

  logic [4:0][14:0][15:0] shifted;
  logic [14:0][15:0]      restored;

  for (genvar p = 0; p < 15; p++) begin : g_position
    for (genvar n = 0; n < 5; n++) begin : g_shift
      if (p + n < 15) begin : g_kept
        assign shifted[n][p] = window_q[p+n];
      end else begin : g_new
        assign shifted[n][p] = incoming[p+n-15];
      end
    end

    if (p < 6) begin : g_history
      assign restored[p] = restore_history[p];
    end else begin : g_fresh
      assign restored[p] = gearbox_symbol[p-6];
    end
  end

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------

  logic [5:0]        select;
  logic [14:0][15:0] window_next;

  assign select = restore ? 6'b100000 : {1'b0, shift_select};

  for (genvar p = 0; p < 15; p++) begin : g_select
    assign window_next[p] = ({16{select[5]}} & restored[p])
                          | ({16{select[0]}} & shifted[0][p])
                          | ({16{select[1]}} & shifted[1][p])
                          | ({16{select[2]}} & shifted[2][p])
                          | ({16{select[3]}} & shifted[3][p])
                          | ({16{select[4]}} & shifted[4][p]);
  end

  always_ff @(posedge clk) begin
    if (restore || sample_active) begin
      window_q <= window_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane delay
  // ---------------------------------------------------------------------------

  // Two stages match the bank address and read cycles.
  always_ff @(posedge clk) begin
    if (sample_active) begin
      window_delay_q <= window_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      lane_window_q <= window_delay_q;
    end
  end

  assign window      = window_q;
  assign lane_window = lane_window_q;

endmodule
