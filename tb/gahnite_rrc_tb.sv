// ---------------------------------------------------------------------------
// gahnite_rrc_tb.sv
// Self-checking top testbench, replays model vectors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_tb;

  // -------------------------------------------------------------------------
  // Sizes and vector formats
  // -------------------------------------------------------------------------

  localparam int MAX_BEATS    = 8192;
  localparam int MAX_SAMPLES  = 8192;
  localparam int MAX_DWELLS   = 128;
  localparam int MAX_RESETS   = 128;
  localparam int MAX_SEGMENTS = 128;
  localparam int FLAGS        = 7;
  localparam int MAX_REPORTS  = 20;
  localparam int START_LIMIT  = 40;

  // The clk_sym edge after the last release at which s_axis_tready rises.
  // rst_core_n is released at a falling clk_core edge, and in simulation
  // every synchronizer resolves at its first edge.
  localparam int READY_SYM_FIRST  = 7;
  localparam int READY_SYM_LAST   = 7;
  localparam int READY_CORE_FIRST = 5;
  localparam int READY_CORE_LAST  = 6;

  // beats   {not_before[31:0], gap[7:0], last[7:0], tdata[127:0]}
  // resets  {cycle[31:0], domain[7:0], length[15:0]}, domain 1 core, 2 sym
  // dwells  {c[31:0], samples[23:0], active[23:0], beam[7:0], base[31:0]}
  // counts  {first[31:0], last[31:0], {min[15:0], max[15:0]} x 7}
  logic [175:0] beat_mem   [MAX_BEATS];
  logic [55:0]  reset_mem  [MAX_RESETS];
  logic [119:0] dwell_mem  [MAX_DWELLS];
  logic [191:0] sample_mem [MAX_SAMPLES];
  logic [287:0] count_mem  [MAX_SEGMENTS];
  logic [63:0]  run_mem    [10];

  string flag_name [FLAGS] = '{"stat_pkt_drop", "stat_bad_pkt", "stat_coef_drop",
                               "stat_entry_reject", "stat_desc_drop",
                               "stat_beat_drop", "stat_underrun"};

  // -------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------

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

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  string       test;
  string       dir;
  int          seed;
  real         period_ns;
  real         sym_phase_ns;
  bit          loaded;

  logic [47:0] t0;
  int          end_cycle;
  int          n_config;
  int          n_beats;
  int          n_resets;
  int          n_dwells;
  int          n_samples;
  int          n_segments;
  int          window_from;
  int          window_to;

  int          cycle;
  int          errors;

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL %s cycle %0d: %s", test, cycle, what);
    else if (errors == MAX_REPORTS + 1)
      $display("BENCH FAIL %s: further failures not shown", test);
  endfunction

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // -------------------------------------------------------------------------
  // Set-up: plusargs, vectors, clocks
  // -------------------------------------------------------------------------

  initial begin
    rst_core_n    = 1'b1;
    rst_sym_n     = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    sf_time       = '0;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    clk_core      = 1'b0;
    clk_sym       = 1'b0;
    cycle         = 0;
    errors        = 0;
    loaded        = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    // clk_sym phase stays off the 0.1 ns grid, so no clk_sym edge meets a
    // clk_core edge or a testbench action on the other clock.
    sym_phase_ns = (237.0 + 131.0 * (seed % 9)) / 1000.0;

    dir = {"tests/cases/", test, "/"};
    if (readable({dir, "run.hex"})) begin
      $readmemh({dir, "run.hex"}, run_mem);
      t0          = run_mem[0][47:0];
      end_cycle   = int'(run_mem[1]);
      n_config    = int'(run_mem[2]);
      n_beats     = int'(run_mem[3]);
      n_resets    = int'(run_mem[4]);
      n_dwells    = int'(run_mem[5]);
      n_samples   = int'(run_mem[6]);
      n_segments  = int'(run_mem[7]);
      window_from = int'(run_mem[8]);
      window_to   = int'(run_mem[9]);
      loaded      = 1'b1;
      if (n_config + n_beats > MAX_BEATS || n_samples > MAX_SAMPLES
          || n_dwells > MAX_DWELLS || n_resets > MAX_RESETS
          || n_segments > MAX_SEGMENTS)
        fail("vectors exceed the testbench arrays");
      if (n_config > 0 && readable("tests/cases/common/config.hex"))
        $readmemh("tests/cases/common/config.hex", beat_mem, 0, n_config - 1);
      if (n_beats > 0 && readable({dir, "beats.hex"}))
        $readmemh({dir, "beats.hex"}, beat_mem, n_config, n_config + n_beats - 1);
      if (n_resets > 0 && readable({dir, "resets.hex"}))
        $readmemh({dir, "resets.hex"}, reset_mem, 0, n_resets - 1);
      if (n_dwells > 0 && readable({dir, "dwells.hex"}))
        $readmemh({dir, "dwells.hex"}, dwell_mem, 0, n_dwells - 1);
      if (n_samples > 0 && readable({dir, "samples.hex"}))
        $readmemh({dir, "samples.hex"}, sample_mem, 0, n_samples - 1);
      if (n_segments > 0 && readable({dir, "counts.hex"}))
        $readmemh({dir, "counts.hex"}, count_mem, 0, n_segments - 1);
    end
    if (!loaded) begin
      $display("BENCH FAIL %s: no vectors", test);
      $finish;
    end
    sf_time = t0;

    // Resets of cycle 0 are held from the start.
    #0.1;
    start_resets();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(sym_phase_ns - 0.1);
        forever begin
          clk_sym = 1'b1;
          #0.8;
          clk_sym = 1'b0;
          #0.8;
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    #1;
    wait (loaded);
    #((end_cycle + 200) * period_ns);
    fail("watchdog: the run did not reach its last cycle");
    $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  int core_release;
  int core_quiet_from;
  int core_quiet_to;
  int sym_request;
  int sym_count;
  bit sym_changed;
  int reset_index;

  function automatic int reset_cycle(int i);
    return int'(reset_mem[i][55:24]);
  endfunction

  function automatic int reset_domain(int i);
    return int'(reset_mem[i][23:16]);
  endfunction

  function automatic int reset_length(int i);
    return int'(reset_mem[i][15:0]);
  endfunction

  task automatic start_resets();
    core_release    = -1;
    core_quiet_from = 1;
    core_quiet_to   = 0;
    sym_request     = 0;
    sym_count       = 0;
    reset_index     = 0;
    while (reset_index < n_resets && reset_cycle(reset_index) == 0) begin
      if (reset_domain(reset_index) == 1) begin
        rst_core_n    = 1'b0;
        core_release  = reset_length(reset_index);
        core_quiet_to = core_release + 2;
      end else begin
        rst_sym_n   = 1'b0;
        sym_count   = reset_length(reset_index);
        // s_axis_tready may fall at once with rst_sym_n.
        sym_changed = 1'b1;
      end
      reset_index++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Symbol interface driver (clk_sym)
  // -------------------------------------------------------------------------

  int   beat_index;
  int   gap_left;
  bit   took;
  bit   ready_at_negedge;
  bit   sym_started;
  bit   reset_at_edge;
  int   core_reset_edges;
  int   ready_edges;
  int   ready_first;
  int   ready_last;
  bit   ready_waiting;
  int   total_beats;

  function automatic int beat_not_before(int i);
    return int'(beat_mem[i][175:144]);
  endfunction

  function automatic int beat_gap(int i);
    return int'(beat_mem[i][143:136]);
  endfunction

  initial begin
    beat_index    = 0;
    took          = 1'b0;
    sym_started   = 1'b0;
    ready_waiting = 1'b0;
    ready_edges   = 0;
    wait (loaded);
    total_beats = n_config + n_beats;
    gap_left    = total_beats > 0 ? beat_gap(0) : 0;
  end

  // A transfer is decided by tvalid and tready just before the edge.
  always @(posedge clk_sym) begin
    took          = s_axis_tvalid && s_axis_tready;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    reset_at_edge    = !rst_sym_n || core_reset_edges >= 3;
    if (ready_waiting)
      ready_edges++;
    if (sym_started && !sym_changed && s_axis_tready !== ready_at_negedge)
      fail("s_axis_tready changed between clk_sym edges");
  end

  always @(negedge clk_sym) begin
    sym_changed = 1'b0;

    // Reset rules at the symbol interface
    if (reset_at_edge && s_axis_tready)
      fail("s_axis_tready is 1 while rst_sym_n is low or from the third clk_sym edge of rst_core_n");
    if (rst_sym_n && rst_core_n && ready_waiting) begin
      if (s_axis_tready) begin
        if (ready_edges < ready_first)
          fail($sformatf("s_axis_tready rose at clk_sym edge %0d after the release, expected edge %0d to %0d",
                         ready_edges, ready_first, ready_last));
        ready_waiting = 1'b0;
      end else if (ready_edges >= ready_last) begin
        fail($sformatf("s_axis_tready did not rise by clk_sym edge %0d after the release", ready_last));
        ready_waiting = 1'b0;
      end
    end

    // Beats in order
    if (took) begin
      beat_index++;
      if (beat_index < total_beats)
        gap_left = beat_gap(beat_index);
      took = 1'b0;
    end
    s_axis_tvalid = 1'b0;
    if (beat_index < total_beats) begin
      if (gap_left > 0)
        gap_left--;
      else if (cycle >= beat_not_before(beat_index)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beat_mem[beat_index][127:0];
        s_axis_tlast  = beat_mem[beat_index][128];
      end
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end

    // rst_sym_n changes on a clk_sym falling edge
    if (sym_count > 0) begin
      if (--sym_count == 0) begin
        rst_sym_n   = 1'b1;
        sym_changed = 1'b1;
        note_release(2);
      end
    end else if (sym_request > 0) begin
      rst_sym_n   = 1'b0;
      sym_count   = sym_request;
      sym_request = 0;
      sym_changed = 1'b1;
    end
    ready_at_negedge = s_axis_tready;
    sym_started      = 1'b1;
  end

  // domain is the reset released last, 1 core or 2 sym
  function automatic void note_release(int domain);
    if (rst_sym_n && rst_core_n) begin
      ready_waiting = 1'b1;
      ready_edges   = 0;
      ready_first   = domain == 2 ? READY_SYM_FIRST : READY_CORE_FIRST;
      ready_last    = domain == 2 ? READY_SYM_LAST : READY_CORE_LAST;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Core side: time, resets and output checks (clk_core)
  // -------------------------------------------------------------------------

  int   out_dwell;
  int   act_dwell;
  int   fig_dwell;
  int   prev_out_end;
  int   worst_start;
  bit   any_dwell;
  int   segment;
  int   counts [MAX_SEGMENTS][FLAGS];
  int   underruns;
  int   window_valid;

  function automatic int dwell_c(int d);
    return int'(dwell_mem[d][119:88]);
  endfunction

  function automatic int dwell_samples(int d);
    return int'(dwell_mem[d][87:64]);
  endfunction

  function automatic int dwell_active(int d);
    return int'(dwell_mem[d][63:40]);
  endfunction

  function automatic int dwell_beam(int d);
    return int'(dwell_mem[d][39:32]);
  endfunction

  function automatic int dwell_base(int d);
    return int'(dwell_mem[d][31:0]);
  endfunction

  function automatic int out_first(int d);
    return dwell_c(d) + 14;
  endfunction

  function automatic int out_last(int d);
    return dwell_c(d) + 14 + dwell_samples(d) - 1;
  endfunction

  function automatic int seg_first(int s);
    return int'(count_mem[s][287:256]);
  endfunction

  function automatic int seg_last(int s);
    return int'(count_mem[s][255:224]);
  endfunction

  function automatic int seg_min(int s, int f);
    return int'(count_mem[s][223 - 32 * f -: 16]);
  endfunction

  function automatic int seg_max(int s, int f);
    return int'(count_mem[s][207 - 32 * f -: 16]);
  endfunction

  initial begin
    out_dwell    = 0;
    act_dwell    = 0;
    fig_dwell    = 0;
    prev_out_end = -1;
    worst_start  = 0;
    any_dwell    = 1'b0;
    segment      = 0;
    underruns    = 0;
    window_valid = 0;
    foreach (counts[s, f])
      counts[s][f] = 0;
  end

  always @(posedge clk_core)
    cycle++;

  always @(negedge clk_core) begin
    if (loaded && cycle >= 1)
      check_outputs();

    // Superframe time of this cycle, taken at its closing edge
    sf_time = t0 + 48'(cycle);

    // Reset events of this cycle
    if (core_release == cycle) begin
      rst_core_n   = 1'b1;
      core_release = -1;
      note_release(1);
    end
    while (reset_index < n_resets && reset_cycle(reset_index) == cycle) begin
      if (reset_domain(reset_index) == 1) begin
        rst_core_n      = 1'b0;
        core_release    = cycle + reset_length(reset_index);
        core_quiet_from = cycle + 1;
        core_quiet_to   = core_release + 2;
        ready_waiting   = 1'b0;
      end else begin
        sym_request   = reset_length(reset_index);
        ready_waiting = 1'b0;
      end
      reset_index++;
    end

    if (loaded && cycle == end_cycle)
      finish_run();
  end

  task automatic check_outputs();
    logic [191:0] expect_data;
    bit           expect_valid;
    bit           expect_active;
    int           expect_beam;
    logic [FLAGS-1:0] flags;

    flags = {stat_underrun, stat_beat_drop, stat_desc_drop, stat_entry_reject,
             stat_coef_drop, stat_bad_pkt, stat_pkt_drop};

    // Expected sample
    while (out_dwell < n_dwells && cycle > out_last(out_dwell))
      out_dwell++;
    expect_valid = 1'b0;
    expect_data  = '0;
    if (out_dwell < n_dwells && cycle >= out_first(out_dwell)) begin
      expect_valid = 1'b1;
      expect_data  = sample_mem[dwell_base(out_dwell) + cycle - out_first(out_dwell)];
    end
    if (smp_valid !== expect_valid)
      fail($sformatf("smp_valid %b, expected %b", smp_valid, expect_valid));
    else if (smp_data !== expect_data) begin
      if (expect_valid)
        fail($sformatf("dwell %0d sample cycle %0d: smp_data %h, expected %h",
                       out_dwell, cycle - out_first(out_dwell), smp_data,
                       expect_data));
      else
        fail($sformatf("smp_data %h while smp_valid is 0", smp_data));
    end

    // Dwell status
    while (act_dwell < n_dwells
           && cycle > dwell_c(act_dwell) + 3 + dwell_active(act_dwell) - 1)
      act_dwell++;
    expect_active = 1'b0;
    expect_beam   = 0;
    if (act_dwell < n_dwells && cycle >= dwell_c(act_dwell) + 3) begin
      expect_active = 1'b1;
      expect_beam   = dwell_beam(act_dwell);
    end
    if (stat_dwell_active !== expect_active)
      fail($sformatf("stat_dwell_active %b, expected %b", stat_dwell_active,
                     expect_active));
    if (stat_beam !== 6'(expect_beam))
      fail($sformatf("stat_beam %0d, expected %0d", stat_beam, expect_beam));

    // Quiet outputs in and just after a core reset
    if (cycle >= core_quiet_from && cycle <= core_quiet_to
        && (smp_valid !== 1'b0 || flags !== '0 || stat_dwell_active !== 1'b0))
      fail("smp_valid or a stat output is not 0 in or just after rst_core_n");

    // Event counts by segment
    for (int f = 0; f < FLAGS; f++)
      if (flags[f] === 1'bx || flags[f] === 1'bz)
        fail($sformatf("%s is unknown", flag_name[f]));
    while (segment < n_segments && cycle > seg_last(segment))
      segment++;
    if (segment < n_segments)
      for (int f = 0; f < FLAGS; f++)
        if (flags[f] === 1'b1)
          counts[segment][f]++;
    if (stat_underrun === 1'b1)
      underruns++;

    // Start latency of each dwell that has samples
    while (fig_dwell < n_dwells && dwell_samples(fig_dwell) == 0)
      fig_dwell++;
    if (fig_dwell < n_dwells && cycle > dwell_c(fig_dwell)
        && cycle > prev_out_end) begin
      if (smp_valid === 1'b1 || cycle - dwell_c(fig_dwell) > START_LIMIT) begin
        if (cycle - dwell_c(fig_dwell) > worst_start)
          worst_start = cycle - dwell_c(fig_dwell);
        any_dwell    = 1'b1;
        prev_out_end = out_last(fig_dwell);
        fig_dwell++;
      end
    end

    if (window_to > window_from && cycle >= window_from && cycle <= window_to
        && smp_valid === 1'b1)
      window_valid++;
  endtask

  task automatic finish_run();
    real rate;

    if (beat_index != total_beats)
      fail($sformatf("only %0d of %0d beats were taken", beat_index,
                     total_beats));
    for (int s = 0; s < n_segments; s++)
      for (int f = 0; f < FLAGS; f++)
        if (counts[s][f] < seg_min(s, f) || counts[s][f] > seg_max(s, f))
          fail($sformatf("%s pulsed %0d times in cycles %0d to %0d, expected %0d to %0d",
                         flag_name[f], counts[s][f], seg_first(s), seg_last(s),
                         seg_min(s, f), seg_max(s, f)));

    if (any_dwell)
      $display("FIGURE dwell_start_cycles %0d", worst_start);
    if (window_to > window_from) begin
      $display("FIGURE window_from_ns %0.1f", window_from * period_ns);
      $display("FIGURE window_to_ns %0.1f", (window_to + 1) * period_ns);
    end
    if (test == "workload") begin
      rate = 8.0 * window_valid / ((window_to - window_from + 1) * period_ns);
      $display("FIGURE sample_rate_gsps %0.3f", rate);
      $display("FIGURE underrun_cycles %0d", underruns);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

endmodule
