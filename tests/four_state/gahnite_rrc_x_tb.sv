// ---------------------------------------------------------------------------
// gahnite_rrc_x_tb.sv
// Four-state reset and traffic bench, top level
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_x_tb;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_sym;
  logic         rst_sym_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [47:0]  sf_time;
  logic [191:0] smp_data;
  logic         smp_valid;
  logic         stat_dwell_active;
  logic [5:0]   stat_beam;
  logic         stat_pkt_drop;
  logic         stat_bad_pkt;
  logic         stat_coef_drop;
  logic         stat_entry_reject;
  logic         stat_desc_drop;
  logic         stat_beat_drop;
  logic         stat_underrun;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  gahnite_rrc dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_sym           (clk_sym),
    .rst_sym_n         (rst_sym_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .sf_time           (sf_time),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .stat_dwell_active (stat_dwell_active),
    .stat_beam         (stat_beam),
    .stat_pkt_drop     (stat_pkt_drop),
    .stat_bad_pkt      (stat_bad_pkt),
    .stat_coef_drop    (stat_coef_drop),
    .stat_entry_reject (stat_entry_reject),
    .stat_desc_drop    (stat_desc_drop),
    .stat_beat_drop    (stat_beat_drop),
    .stat_underrun     (stat_underrun),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and time
  // ---------------------------------------------------------------------------

  localparam real CORE_HALF    = 0.5;
  localparam real SYM_HALF     = 0.8;
  localparam int  RESET_CYCLES = 8;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  // The symbol clock starts off the core clock's edges
  initial begin
    clk_sym = 1'b0;
    #0.23;
    forever #(SYM_HALF) clk_sym = ~clk_sym;
  end

  always @(posedge clk_core) begin
    sf_time <= sf_time + 48'd1;
  end

  // ---------------------------------------------------------------------------
  // Unknown value checks
  // ---------------------------------------------------------------------------

  logic check_core    = 1'b0;
  logic check_sym     = 1'b0;
  int   core_edges    = 0;
  int   sym_edges     = 0;
  int   unknowns      = 0;
  int   valid_cycles  = 0;
  int   active_cycles = 0;

  function automatic void report(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("UNKNOWN %0.1f ns %s = %s", $realtime, name, value);
    end
  endfunction

  always @(posedge clk_core) begin
    if (check_core) begin
      core_edges++;
      valid_cycles  += smp_valid === 1'b1;
      active_cycles += stat_dwell_active === 1'b1;
      if ($isunknown(smp_valid))         report("smp_valid", $sformatf("%b", smp_valid));
      if ($isunknown(stat_dwell_active)) report("stat_dwell_active", $sformatf("%b", stat_dwell_active));
      if ($isunknown(stat_beam))         report("stat_beam", $sformatf("%b", stat_beam));
      if ($isunknown(stat_pkt_drop))     report("stat_pkt_drop", $sformatf("%b", stat_pkt_drop));
      if ($isunknown(stat_bad_pkt))      report("stat_bad_pkt", $sformatf("%b", stat_bad_pkt));
      if ($isunknown(stat_coef_drop))    report("stat_coef_drop", $sformatf("%b", stat_coef_drop));
      if ($isunknown(stat_entry_reject)) report("stat_entry_reject", $sformatf("%b", stat_entry_reject));
      if ($isunknown(stat_desc_drop))    report("stat_desc_drop", $sformatf("%b", stat_desc_drop));
      if ($isunknown(stat_beat_drop))    report("stat_beat_drop", $sformatf("%b", stat_beat_drop));
      if ($isunknown(stat_underrun))     report("stat_underrun", $sformatf("%b", stat_underrun));
    end
  end

  always @(posedge clk_sym) begin
    if (check_sym) begin
      sym_edges++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
    end
  end

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // Data is unknown whenever tvalid is low
  task automatic send_beat(input logic [127:0] data, input logic last);
    @(negedge clk_sym);
    s_axis_tdata  = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = last;
    do begin
      @(posedge clk_sym);
    end while (s_axis_tready !== 1'b1);
    @(negedge clk_sym);
    s_axis_tdata  = 'x;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'bx;
  endtask

  function automatic logic [7:0] header(input logic [1:0] kind, input logic [5:0] length);
    return {kind, length};
  endfunction

  localparam logic [1:0] SYMBOLS     = 2'd0;
  localparam logic [1:0] COEFFICIENT = 2'd1;
  localparam logic [1:0] BEAM_ENTRY  = 2'd2;
  localparam logic [1:0] DESCRIPTOR  = 2'd3;

  localparam logic [5:0]  BEAM   = 6'd3;
  localparam logic [3:0]  DWELL  = 4'd1;
  localparam logic [23:0] LENGTH = 24'd64;
  localparam logic [23:0] STEP   = 24'd2097152;

  // At 1.0 GBd from phase 0 the dwell takes 9 symbols, then one in each of
  // its 48 intake cycles (64 less a flush of 15 and one).
  localparam int SYMBOLS_TAKEN = 57;

  logic [255:0] entry;
  logic [47:0]  start;
  int           sent;

  initial begin
    rst_core_n    = 1'bx;
    rst_sym_n     = 1'bx;
    s_axis_tdata  = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast  = 1'bx;
    sf_time       = 'x;
    scan_clk      = 1'bx;
    scan_en       = 1'bx;
    test_mode     = 1'bx;
    scan_in       = 'x;

    // Resets from an unknown start, for their minimum length. Checks start
    // once the first edge in reset has passed.
    #2;
    rst_core_n    = 1'b0;
    rst_sym_n     = 1'b0;
    s_axis_tvalid = 1'b0;
    sf_time       = 48'h0000_0010_0000;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    fork
      begin
        @(posedge clk_core);
        @(negedge clk_core);
        check_core = 1'b1;
        repeat (RESET_CYCLES - 1) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_sym);
        @(negedge clk_sym);
        check_sym = 1'b1;
        repeat (RESET_CYCLES - 1) @(posedge clk_sym);
        @(negedge clk_sym);
        rst_sym_n = 1'b1;
      end
    join

    // Idle
    repeat (100) @(posedge clk_core);

    // Two coefficient rows for every bank
    send_beat({header(COEFFICIENT, 6'd3), 8'hff, 8'd0, 104'd0}, 1'b0);
    send_beat({8'd0, {12{10'h01f}}}, 1'b0);
    send_beat({8'd0, {12{10'h3e1}}}, 1'b1);

    // Beam entry of 15 symbols at phase 0
    for (int p = 0; p < 15; p++) begin
      entry[16*p +: 16] = {8'(p + 1), 8'(-p)};
    end
    entry[255:240] = 16'd0;
    send_beat({header(BEAM_ENTRY, 6'd4), BEAM, 114'd0}, 1'b0);
    send_beat({8'd0, entry[119:0]}, 1'b0);
    send_beat({8'd0, entry[239:120]}, 1'b0);
    send_beat({8'd0, 104'd0, entry[255:240]}, 1'b1);

    // One dwell, far enough ahead for its beats to arrive
    start = sf_time + 48'd300;
    send_beat({header(DESCRIPTOR, 6'd1), BEAM, DWELL, start, LENGTH, STEP, 14'd0}, 1'b1);

    // Its symbols, six to a beat
    sent = 0;
    while (sent < SYMBOLS_TAKEN) begin
      int count;
      logic [95:0] symbols;
      count = SYMBOLS_TAKEN - sent < 6 ? SYMBOLS_TAKEN - sent : 6;
      symbols = '0;
      for (int i = 0; i < count; i++) begin
        symbols[16*i +: 16] = {8'(7 * (sent + i)), 8'(3 - sent - i)};
      end
      send_beat({header(SYMBOLS, 6'd1), BEAM, DWELL, 3'(count), 11'd0, symbols}, 1'b1);
      sent += count;
    end

    // A descriptor of the wrong length, reported as a bad packet
    send_beat({header(DESCRIPTOR, 6'd2), 120'd0}, 1'b0);
    send_beat(128'd0, 1'b1);

    // The dwell and some idle cycles after it
    wait (sf_time == start + 48'(LENGTH) + 48'd100);

    $display("CHECKED core_edges=%0d sym_edges=%0d unknown=%0d valid_cycles=%0d active_cycles=%0d",
             core_edges, sym_edges, unknowns, valid_cycles, active_cycles);
    $finish;
  end

endmodule
