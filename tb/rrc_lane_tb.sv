// ---------------------------------------------------------------------------
// rrc_lane_tb.sv
// Self-checking lane testbench, expected sums computed here
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rrc_lane_tb;

  localparam int TAPS        = 12;
  localparam int WINDOW      = TAPS + 3;
  localparam int LATENCY     = 8;
  localparam int HISTORY     = 16;
  localparam int MAX_REPORTS = 20;

  // -------------------------------------------------------------------------
  // Ports of the lane
  // -------------------------------------------------------------------------

  logic                   clk_lane;
  logic                   lane_rst_n;
  logic [WINDOW*16-1:0]   win_data;
  logic [1:0]             win_offset;
  logic [TAPS*10-1:0]     coef_data;
  logic                   in_valid;
  logic [23:0]            smp_data;
  logic                   smp_valid;
  logic                   scan_en;
  logic [1:0]             scan_in;
  logic [1:0]             scan_out;

  rrc_lane dut (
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

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  string test;
  int    seed;
  int    cycles;
  real   period_ns;
  int    cycle;
  int    errors;
  int    checked;
  int    valid_seen;
  int    saturated;

  // Inputs of the last HISTORY cycles, by cycle number
  bit          hist_valid [HISTORY];
  bit          hist_rst_n [HISTORY];
  logic [23:0] hist_expect [HISTORY];

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %s cycle %0d: %s", test, cycle, what);
    else if (errors == MAX_REPORTS + 1)
      $display("BENCH FAIL %s: further failures not shown", test);
  endfunction

  // -------------------------------------------------------------------------
  // Reference: complex 12-tap sum, round half up, saturate to 12 bits
  // -------------------------------------------------------------------------

  function automatic logic [11:0] round_saturate(longint acc);
    longint value;
    value = (acc + 32) >>> 6;
    if (value > 2047)
      value = 2047;
    else if (value < -2048)
      value = -2048;
    return 12'(value);
  endfunction

  function automatic logic [23:0] lane_expect(logic [WINDOW*16-1:0] win,
                                              logic [1:0] offset,
                                              logic [TAPS*10-1:0] coef);
    longint acc_i;
    longint acc_q;
    int     p;
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      p = int'(offset) + j;
      acc_i += longint'($signed(win[16*p+8 +: 8])) * longint'($signed(coef[10*j +: 10]));
      acc_q += longint'($signed(win[16*p +: 8])) * longint'($signed(coef[10*j +: 10]));
    end
    return {round_saturate(acc_i), round_saturate(acc_q)};
  endfunction

  function automatic bit is_limit(logic [23:0] sample);
    return sample[23:12] == 12'h7FF || sample[23:12] == 12'h800
        || sample[11:0] == 12'h7FF || sample[11:0] == 12'h800;
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  function automatic logic [7:0] random_symbol(int mode);
    case (mode)
      0: return 8'($urandom);
      1: return $urandom_range(1) != 0 ? 8'h7F : 8'h80;
      2: return 8'($signed($urandom_range(8)) - 4);
      default: return $urandom_range(3) == 0 ? ($urandom_range(1) != 0 ? 8'h7F : 8'h80)
                                             : 8'($urandom);
    endcase
  endfunction

  function automatic logic [9:0] random_tap(int mode);
    case (mode)
      0: return 10'($urandom);
      1: return $urandom_range(1) != 0 ? 10'h1FF : 10'h200;
      2: return 10'($signed($urandom_range(16)) - 8);
      default: return $urandom_range(3) == 0 ? ($urandom_range(1) != 0 ? 10'h1FF : 10'h200)
                                             : 10'($urandom);
    endcase
  endfunction

  task automatic random_inputs(int sym_mode, int tap_mode);
    for (int p = 0; p < WINDOW; p++)
      win_data[16*p +: 16] = {random_symbol(sym_mode), random_symbol(sym_mode)};
    for (int j = 0; j < TAPS; j++)
      coef_data[10*j +: 10] = random_tap(tap_mode);
    win_offset = 2'($urandom_range(3));
  endtask

  // Full-scale vectors: every symbol and every tap at one sign or the other
  task automatic saturating_inputs();
    bit sym_sign;
    bit tap_sign;
    int pattern;
    pattern = $urandom_range(5);
    sym_sign = $urandom_range(1) != 0;
    tap_sign = $urandom_range(1) != 0;
    for (int p = 0; p < WINDOW; p++) begin
      if (pattern < 4)
        win_data[16*p +: 16] = {sym_sign ? 8'h80 : 8'h7F, sym_sign ^ pattern[0] ? 8'h80 : 8'h7F};
      else
        win_data[16*p +: 16] = {random_symbol(1), random_symbol(1)};
    end
    for (int j = 0; j < TAPS; j++) begin
      if (pattern < 4)
        coef_data[10*j +: 10] = tap_sign ^ (pattern[1] & j[0]) ? 10'h200 : 10'h1FF;
      else
        coef_data[10*j +: 10] = random_tap(1);
    end
    win_offset = 2'($urandom_range(3));
  endtask

  // A chosen I sum from four taps: 127 x (a + b + c) + d
  task automatic target_inputs(longint target);
    int     taps [4];
    int     spare;
    longint rest;
    int     parts [3];
    int     d;
    for (int k = 0; k < 4; k++) begin
      do begin
        taps[k] = $urandom_range(TAPS - 1);
        spare = 0;
        for (int m = 0; m < k; m++)
          if (taps[m] == taps[k])
            spare = 1;
      end while (spare);
    end
    d = int'(target % 127);
    if (d > 511)
      d -= 127;
    if (d < -512)
      d += 127;
    rest = (target - d) / 127;
    for (int k = 0; k < 3; k++) begin
      parts[k] = int'(rest / (3 - k));
      if (parts[k] > 511)
        parts[k] = 511;
      if (parts[k] < -512)
        parts[k] = -512;
      rest -= parts[k];
    end
    win_offset = 2'($urandom_range(3));
    for (int p = 0; p < WINDOW; p++)
      win_data[16*p +: 16] = {8'($urandom), 8'($urandom)};
    for (int j = 0; j < TAPS; j++)
      coef_data[10*j +: 10] = '0;
    for (int k = 0; k < 3; k++) begin
      coef_data[10*taps[k] +: 10] = 10'(parts[k]);
      win_data[16*(int'(win_offset) + taps[k]) + 8 +: 8] = 8'h7F;
    end
    coef_data[10*taps[3] +: 10] = 10'(d);
    win_data[16*(int'(win_offset) + taps[3]) + 8 +: 8] = 8'h01;
  endtask

  // Window with a distinct value at every position, so that a wrong offset
  // or tap order changes the sum
  task automatic ramp_inputs();
    int base;
    base = $urandom_range(255);
    for (int p = 0; p < WINDOW; p++)
      win_data[16*p +: 16] = {8'(base + 17 * p), 8'(base * 3 - 29 * p)};
    for (int j = 0; j < TAPS; j++)
      coef_data[10*j +: 10] = 10'($signed($urandom_range(120)) - 60 + 31 * j);
    win_offset = 2'(cycle);
  endtask

  longint targets [] = '{-8*64-32, -8*64-33, -64-32, -33, -32, -31, -1, 0, 31, 32,
                         33, 64+31, 64+32, 8*64+31, 8*64+32, 130975, 130976,
                         131007, 131008, 131039, 131040, 131041, 131072, 190000,
                         -131072, -131103, -131104, -131105, -131106, -131168,
                         -190000};

  task automatic drive();
    int pick;
    bit valid;
    valid = 1'b1;
    case (test)
      "random": begin
        random_inputs(0, 0);
        valid = $urandom_range(9) < 8;
      end
      "saturate": begin
        if ($urandom_range(2) == 0)
          random_inputs(3, 3);
        else
          saturating_inputs();
        valid = $urandom_range(7) < 7;
      end
      "targets": begin
        pick = $urandom_range(targets.size() + 8);
        if (pick < targets.size())
          target_inputs(targets[pick]);
        else
          target_inputs(longint'($urandom_range(400000)) - 200000);
        valid = $urandom_range(9) < 9;
      end
      "offsets": begin
        ramp_inputs();
        valid = (cycle % 11) != 5;
      end
      "reset": begin
        random_inputs(3, 3);
        valid = $urandom_range(5) < 5;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        valid = 1'b0;
      end
    endcase
    in_valid = valid;
  endtask

  // -------------------------------------------------------------------------
  // Clock, reset and checks
  // -------------------------------------------------------------------------

  int reset_left;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    void'($urandom(seed));

    clk_lane   = 1'b0;
    lane_rst_n = 1'b1;
    win_data   = '0;
    win_offset = '0;
    coef_data  = '0;
    in_valid   = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    cycle      = 0;
    errors     = 0;
    checked    = 0;
    valid_seen = 0;
    saturated  = 0;
    reset_left = 4;
    for (int n = 0; n < HISTORY; n++) begin
      hist_valid[n]  = 1'b0;
      hist_rst_n[n]  = 1'b0;
      hist_expect[n] = '0;
    end

    #0.1;
    lane_rst_n = 1'b0;
    hist_rst_n[0] = 1'b0;
    fork
      forever #(period_ns / 2.0) clk_lane = ~clk_lane;
    join_none
  end

  initial begin
    #1;
    #((cycles + 100) * period_ns);
    fail("watchdog: the run did not reach its last cycle");
    $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

  always @(posedge clk_lane)
    cycle++;

  always @(negedge clk_lane) begin
    bit          expect_valid;
    logic [23:0] expect_data;
    int          from;

    // Output of this cycle: the input of cycle - 8, unless a reset was
    // driven in any of cycles - 8 to - 1.
    if (cycle >= 1) begin
      from = cycle - LATENCY;
      expect_valid = 1'b0;
      expect_data  = '0;
      if (from >= 0 && hist_valid[from % HISTORY]) begin
        expect_valid = 1'b1;
        for (int n = from; n < cycle; n++)
          if (!hist_rst_n[n % HISTORY])
            expect_valid = 1'b0;
        if (expect_valid)
          expect_data = hist_expect[from % HISTORY];
      end
      checked++;
      if (smp_valid !== expect_valid)
        fail($sformatf("smp_valid %b, expected %b", smp_valid, expect_valid));
      else if (smp_data !== expect_data)
        fail($sformatf("smp_data %h, expected %h", smp_data, expect_data));
      if (expect_valid) begin
        valid_seen++;
        if (is_limit(expect_data))
          saturated++;
      end
    end

    if (cycle == cycles) begin
      if (valid_seen < cycles / 2)
        fail($sformatf("only %0d valid samples checked", valid_seen));
      $display("FIGURE lane_samples %0d", valid_seen);
      $display("FIGURE lane_limit_samples %0d", saturated);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test, errors);
      $finish;
    end

    // Inputs of this cycle
    if (reset_left > 0) begin
      reset_left--;
      lane_rst_n = 1'b0;
    end else begin
      lane_rst_n = 1'b1;
      if (test == "reset" && $urandom_range(40) == 0)
        reset_left = $urandom_range(3);
      else if (test == "random" && cycle % 997 == 500)
        reset_left = 1;
      if (reset_left > 0) begin
        reset_left--;
        lane_rst_n = 1'b0;
      end
    end
    drive();
    hist_valid[cycle % HISTORY]  = in_valid;
    hist_rst_n[cycle % HISTORY]  = lane_rst_n;
    hist_expect[cycle % HISTORY] = lane_expect(win_data, win_offset, coef_data);
  end

endmodule
