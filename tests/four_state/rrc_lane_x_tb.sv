// ---------------------------------------------------------------------------
// rrc_lane_x_tb.sv
// Four-state reset and traffic bench, lane partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rrc_lane_x_tb;

  localparam int TAPS         = 12;
  localparam int RESET_CYCLES = 8;

  logic               clk_lane;
  logic               lane_rst_n;
  logic [239:0]       win_data;
  logic [1:0]         win_offset;
  logic [TAPS*10-1:0] coef_data;
  logic               in_valid;
  logic [23:0]        smp_data;
  logic               smp_valid;
  logic               scan_en;
  logic [1:0]         scan_in;
  logic [1:0]         scan_out;

  rrc_lane #(.TAPS(TAPS)) dut (
    .clk_lane   (clk_lane),
    .lane_rst_n (lane_rst_n),
    .win_data   (win_data),
    .win_offset (win_offset),
    .coef_data  (coef_data),
    .in_valid   (in_valid),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk_lane = 1'b0;
    forever #0.5 clk_lane = ~clk_lane;
  end

  // ---------------------------------------------------------------------------
  // Unknown value checks
  // ---------------------------------------------------------------------------

  logic check        = 1'b0;
  int   edges        = 0;
  int   unknowns     = 0;
  int   sent         = 0;
  int   valid_cycles = 0;

  always @(posedge clk_lane) begin
    if (check) begin
      edges++;
      valid_cycles += smp_valid === 1'b1;
      if ($isunknown(smp_valid)) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("UNKNOWN %0.1f ns smp_valid = %b", $realtime, smp_valid);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, idle and traffic
  // ---------------------------------------------------------------------------

  // Window and coefficients are unknown whenever in_valid is low, as they
  // are at the top before the first restore.
  task automatic drive(input logic valid);
    @(negedge clk_lane);
    in_valid = valid;
    if (valid) begin
      for (int i = 0; i < 240; i += 16) begin
        win_data[i +: 16] = 16'($urandom);
      end
      for (int j = 0; j < TAPS; j++) begin
        coef_data[10*j +: 10] = 10'($urandom);
      end
      win_offset = 2'($urandom);
      sent++;
    end else begin
      win_data   = 'x;
      coef_data  = 'x;
      win_offset = 'x;
    end
  endtask

  initial begin
    lane_rst_n = 1'bx;
    in_valid   = 1'bx;
    win_data   = 'x;
    win_offset = 'x;
    coef_data  = 'x;
    scan_en    = 1'bx;
    scan_in    = 'x;

    // The lane reset is synchronous, from an unknown start. Checks start
    // once the first edge in reset has passed.
    #2;
    lane_rst_n = 1'b0;
    in_valid   = 1'b0;
    scan_en    = 1'b0;
    @(posedge clk_lane);
    @(negedge clk_lane);
    check = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk_lane);
    @(negedge clk_lane);
    lane_rst_n = 1'b1;

    repeat (20) drive(1'b0);
    repeat (40) drive(1'b1);
    repeat (10) drive($urandom_range(1));
    repeat (20) drive(1'b0);

    $display("CHECKED core_edges=%0d sym_edges=0 unknown=%0d valid_cycles=%0d sent=%0d",
             edges, unknowns, valid_cycles, sent);
    $finish;
  end

endmodule
