// ---------------------------------------------------------------------------
// gahnite_rrc_gate_tb.sv
// Lane root gate activity in dwells, idle and shift
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_gate_tb;

  gahnite_rrc_tb bench ();

  localparam int LANES        = 8;

  // Gate timing in clk_core edges: last edge after the last active cycle,
  // first edge after rst_core_n falls, last edge after it rises
  localparam int STOP_EDGES   = 11;
  localparam int OPEN_AFTER   = 2;
  localparam int CLOSE_AFTER  = 4;

  // Scan shift, longer than twice the longest chain
  localparam int SHIFT_CYCLES = 2200;
  localparam int RESET_CYCLES = 8;
  localparam real SCAN_PERIOD = 10.0;

  // -------------------------------------------------------------------------
  // Lane clocks at the lane pins
  // -------------------------------------------------------------------------

  wire [LANES-1:0] lane_clock = {bench.dut.u_lane_7.clk_lane, bench.dut.u_lane_6.clk_lane,
                                 bench.dut.u_lane_5.clk_lane, bench.dut.u_lane_4.clk_lane,
                                 bench.dut.u_lane_3.clk_lane, bench.dut.u_lane_2.clk_lane,
                                 bench.dut.u_lane_1.clk_lane, bench.dut.u_lane_0.clk_lane};

  int edges [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_count
    always @(posedge lane_clock[k])
      edges[k]++;
  end

  // -------------------------------------------------------------------------
  // Tallies
  // -------------------------------------------------------------------------

  // Judged clk_core edges: the gate must pass them in a dwell and in
  // rst_core_n, and hold them back while idle
  int  run_edges    [LANES];
  int  stop_edges   [LANES];
  int  missed       [LANES];
  int  extra        [LANES];
  int  first_missed [LANES];
  int  first_extra  [LANES];
  int  shift_good   [LANES];
  int  shift_bad    [LANES];
  int  first_shift  [LANES];
  bit  shift;
  int  core_cycle;
  int  shift_cycle;

  initial begin
    shift       = $test$plusargs("shift");
    core_cycle  = 0;
    shift_cycle = 0;
    foreach (edges[k]) begin
      edges[k]        = 0;
      run_edges[k]    = 0;
      stop_edges[k]   = 0;
      missed[k]       = 0;
      extra[k]        = 0;
      first_missed[k] = -1;
      first_extra[k]  = -1;
      shift_good[k]   = 0;
      shift_bad[k]    = 0;
      first_shift[k]  = -1;
    end
  end

  // -------------------------------------------------------------------------
  // Functional runs: dwells, idle and rst_core_n
  // -------------------------------------------------------------------------

  // Edge m is the clk_core edge that starts cycle m. Cycles since the last
  // one with stat_dwell_active high decide whether edge m may pass.
  int since_active = 1 << 20;
  int open_from    = 1 << 30;
  int open_to      = -1;
  int skip_edge    = -1;

  always @(posedge bench.clk_core)
    if (!shift)
      core_cycle++;

  // The reset reaches the enable register at the first edge after rst_core_n
  // falls, so that edge is not judged
  always @(negedge bench.rst_core_n) begin
    skip_edge = core_cycle + 1;
    open_from = core_cycle + OPEN_AFTER;
    open_to   = 1 << 30;
  end

  always @(posedge bench.rst_core_n)
    if (core_cycle > 0)
      open_to = core_cycle + CLOSE_AFTER;

  always @(negedge bench.clk_core) begin
    if (!shift && core_cycle > 0) begin
      for (int k = 0; k < LANES; k++) begin
        bit ran;
        bit open;
        ran  = edges[k] != 0;
        open = core_cycle >= open_from && core_cycle <= open_to;
        if (core_cycle == skip_edge)
          ;
        else if (open || since_active < STOP_EDGES) begin
          run_edges[k]++;
          if (!ran) begin
            missed[k]++;
            if (first_missed[k] < 0)
              first_missed[k] = core_cycle;
          end
        end else begin
          stop_edges[k]++;
          if (ran) begin
            extra[k]++;
            if (first_extra[k] < 0)
              first_extra[k] = core_cycle;
          end
        end
        edges[k] = 0;
      end
      since_active = bench.stat_dwell_active === 1'b1 ? 0 : since_active + 1;
    end
  end

  // -------------------------------------------------------------------------
  // Scan shift
  // -------------------------------------------------------------------------

  // The testbench's clocks are held low, so none of its drivers or checks
  // runs, and its watchdog is pushed out of reach. Both resets are applied
  // on scan_clk first, so that the dwell enable is low and only the test
  // enable can hold the gates open.
  logic        scan_clock  = 1'b0;
  logic        scan_enable = 1'b0;
  logic        reset_n     = 1'b0;
  logic [19:0] scan_data   = '0;

  task automatic scan_cycle();
    #(SCAN_PERIOD / 2) scan_clock = 1'b1;
    #(SCAN_PERIOD / 2) scan_clock = 1'b0;
  endtask

  initial begin
    if (shift) begin
      force bench.clk_core   = 1'b0;
      force bench.clk_sym    = 1'b0;
      force bench.rst_core_n = reset_n;
      force bench.rst_sym_n  = reset_n;
      force bench.test_mode  = 1'b1;
      force bench.scan_en    = scan_enable;
      force bench.scan_clk   = scan_clock;
      force bench.scan_in    = scan_data;
      force bench.end_cycle  = 1 << 30;

      // Reset on scan_clk
      repeat (RESET_CYCLES)
        scan_cycle();
      reset_n = 1'b1;
      repeat (RESET_CYCLES)
        scan_cycle();

      // Shift
      scan_enable = 1'b1;
      foreach (edges[k])
        edges[k] = 0;
      repeat (SHIFT_CYCLES) begin
        scan_cycle();
        shift_cycle++;
        for (int k = 0; k < LANES; k++) begin
          if (edges[k] == 1)
            shift_good[k]++;
          else begin
            shift_bad[k]++;
            if (first_shift[k] < 0)
              first_shift[k] = shift_cycle;
          end
          edges[k] = 0;
        end
        scan_data = 20'($urandom);
      end
      $finish;
    end
  end

  // -------------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------------

  final begin
    for (int k = 0; k < LANES; k++) begin
      if (shift)
        $display("GATE shift u_lane_%0d cycles=%0d good=%0d bad=%0d first_bad=%0d",
                 k, shift_cycle, shift_good[k], shift_bad[k], first_shift[k]);
      else
        $display("GATE function u_lane_%0d run=%0d stop=%0d missed=%0d extra=%0d first_missed=%0d first_extra=%0d",
                 k, run_edges[k], stop_edges[k], missed[k], extra[k], first_missed[k], first_extra[k]);
    end
  end

endmodule
