// ---------------------------------------------------------------------------
// rrc_phase_acc.sv
// Timing-phase accumulator and lane phase registers
// ---------------------------------------------------------------------------

module rrc_phase_acc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restore,
  input  logic [15:0]     restore_phase,
  input  logic [22:0]     restore_step,
  input  logic            sample_active,
  output logic [4:0]      shift_select,
  output logic [15:0]     save_phase,
  output logic            phase_valid,
  output logic [7:0][7:0] lane_phase,
  output logic            lane_valid,
  output logic [7:0][1:0] lane_offset
);

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  // frac_q and step_q are the early-clocked accumulator group of the clock
  // tree. The keep attribute holds their names through flattening, because
  // the flops would otherwise take the name of a top-level net.
  (* keep *) logic [23:0] frac_q;
  (* keep *) logic [22:0] step_q;
  logic [24:0] step3_q;
  logic [25:0] step5_q;
  logic [25:0] step7_q;

  logic [26:0] advance;

  assign advance = {3'd0, frac_q} + {1'b0, step_q, 3'd0};

  always_ff @(posedge clk) begin
    if (restore) begin
      frac_q <= {restore_phase, 8'd0};
    end else if (sample_active) begin
      frac_q <= advance[23:0];
    end
  end

  // Step multiples
  always_ff @(posedge clk) begin
    if (restore) begin
      step_q  <= restore_step;
      step3_q <= {2'd0, restore_step} + {1'b0, restore_step, 1'b0};
      step5_q <= {3'd0, restore_step} + {1'b0, restore_step, 2'd0};
      step7_q <= {restore_step, 3'd0} - {3'd0, restore_step};
    end
  end

  // Window shift
  // The shift of each cycle is registered one cycle ahead, so the window,
  // the gearbox pointer and the gearbox room see a flop and not the carry
  // of the accumulator. frac_q + 16 x step_q gives the next cycle's carry
  // plus this cycle's.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] restore_advance;
  logic [27:0] double_advance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  shift_q;

  assign restore_advance = {3'd0, restore_phase, 8'd0} + {1'b0, restore_step, 3'd0};
  assign double_advance  = {4'd0, frac_q} + {1'b0, step_q, 4'd0};

  always_ff @(posedge clk) begin
    if (restore) begin
      shift_q <= restore_advance[26:24];
    end else if (sample_active) begin
      shift_q <= 3'(double_advance[27:24] - {1'b0, advance[26:24]});
    end
  end

  for (genvar n = 0; n < 5; n++) begin : g_shift
    assign shift_select[n] = shift_q == 3'(n);
  end

  assign save_phase = frac_q[23:8];

  // ---------------------------------------------------------------------------
  // Lane offsets and phases
  // ---------------------------------------------------------------------------

  logic [7:0][25:0] multiple;

  assign multiple[0] = '0;
  assign multiple[1] = {3'd0, step_q};
  assign multiple[2] = {2'd0, step_q, 1'b0};
  assign multiple[3] = {1'b0, step3_q};
  assign multiple[4] = {1'b0, step_q, 2'd0};
  assign multiple[5] = step5_q;
  assign multiple[6] = {step3_q, 1'b0};
  assign multiple[7] = step7_q;

  logic [7:0][7:0] lane_phase_q;
  logic [7:0][1:0] lane_offset_q;
  logic [7:0][1:0] lane_offset_delay_q;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    // Bits 15 to 0 only carry into the phase.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] position;
    /* verilator lint_on UNUSEDSIGNAL */

    assign position = {2'd0, frac_q} + multiple[k];

    always_ff @(posedge clk) begin
      if (sample_active) begin
        lane_phase_q[k]  <= position[23:16];
        lane_offset_q[k] <= position[25:24];
      end
    end
  end

  // Offsets wait one cycle for the bank read
  always_ff @(posedge clk) begin
    if (phase_valid) begin
      lane_offset_delay_q <= lane_offset_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic phase_valid_q;
  logic lane_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid_q <= 1'b0;
      lane_valid_q  <= 1'b0;
    end else begin
      phase_valid_q <= sample_active;
      lane_valid_q  <= phase_valid_q;
    end
  end

  assign phase_valid = phase_valid_q;
  assign lane_phase  = lane_phase_q;
  assign lane_valid  = lane_valid_q;
  assign lane_offset = lane_offset_delay_q;

endmodule
