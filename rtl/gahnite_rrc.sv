// ---------------------------------------------------------------------------
// gahnite_rrc.sv
// Root-raised-cosine pulse shaper, top level
// ---------------------------------------------------------------------------

module gahnite_rrc #(
  parameter int TAPS = 12
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_sym,
  input  logic         rst_sym_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic [47:0]  sf_time,
  output logic [191:0] smp_data,
  output logic         smp_valid,
  output logic         stat_dwell_active,
  output logic [5:0]   stat_beam,
  output logic         stat_pkt_drop,
  output logic         stat_bad_pkt,
  output logic         stat_coef_drop,
  output logic         stat_entry_reject,
  output logic         stat_desc_drop,
  output logic         stat_beat_drop,
  output logic         stat_underrun,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 16 to 19 run through the top's own flops and are stitched by the
  // flow, so their inputs have no load in RTL.
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int COEF_W = TAPS * 10;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic sym_clk;
  logic core_rst_n;
  logic sym_rst_n;

  rrc_clock_mux u_clk_mux_core (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  rrc_clock_mux u_clk_mux_sym (
    .clk_func    (clk_sym),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (sym_clk)
  );

  rrc_reset_sync u_rst_sync_core (
    .clk         (core_clk),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_n)
  );

  rrc_reset_sync u_rst_sync_sym (
    .clk         (sym_clk),
    .rst_n_async (rst_sym_n),
    .rst_n       (sym_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input FIFO and parser
  // ---------------------------------------------------------------------------

  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_flush;

  rrc_axis_fifo u_axis_fifo (
    .clk_sym       (sym_clk),
    .sym_rst_n     (sym_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .clk_core      (core_clk),
    .core_rst_n    (core_rst_n),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_flush    (beat_flush),
    .pkt_drop      (stat_pkt_drop)
  );

  logic              intake;
  logic [5:0]        active_beam;
  logic [3:0]        active_dwell;
  logic              head_valid;
  logic [5:0]        head_beam;
  logic [3:0]        head_dwell;
  logic              head_wide;
  logic              gearbox_fit;
  logic              gearbox_fit_next;
  logic              symbol_write;
  logic              symbol_next;
  logic [2:0]        symbol_count;
  logic [5:0][15:0]  symbol_data;
  logic              symbol_discard;
  logic              descriptor_valid;
  logic [5:0]        descriptor_beam;
  logic [3:0]        descriptor_dwell;
  logic [47:0]       descriptor_start;
  logic [23:0]       descriptor_length;
  logic [23:0]       descriptor_step;
  logic              entry_write;
  logic [5:0]        entry_beam;
  logic [255:0]      entry_data;
  logic              entry_ready;
  logic [5:0]        coef_length;
  logic              coef_allowed;
  logic [7:0]        coef_write;
  logic [7:0]        coef_address;
  logic [COEF_W-1:0] coef_data;

  rrc_parser #(.TAPS(TAPS)) u_parser (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .beat_data         (beat_data),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_flush        (beat_flush),
    .intake            (intake),
    .active_beam       (active_beam),
    .active_dwell      (active_dwell),
    .head_valid        (head_valid),
    .head_beam         (head_beam),
    .head_dwell        (head_dwell),
    .gearbox_fit       (gearbox_fit),
    .gearbox_fit_next  (gearbox_fit_next),
    .symbol_write      (symbol_write),
    .symbol_next       (symbol_next),
    .symbol_count      (symbol_count),
    .symbol_data       (symbol_data),
    .symbol_discard    (symbol_discard),
    .descriptor_valid  (descriptor_valid),
    .descriptor_beam   (descriptor_beam),
    .descriptor_dwell  (descriptor_dwell),
    .descriptor_start  (descriptor_start),
    .descriptor_length (descriptor_length),
    .descriptor_step   (descriptor_step),
    .entry_write       (entry_write),
    .entry_beam        (entry_beam),
    .entry_data        (entry_data),
    .entry_ready       (entry_ready),
    .coef_length       (coef_length),
    .coef_allowed      (coef_allowed),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_data         (coef_data),
    .stat_bad_pkt      (stat_bad_pkt),
    .stat_coef_drop    (stat_coef_drop)
  );

  // ---------------------------------------------------------------------------
  // Dwell sequencer and beam table
  // ---------------------------------------------------------------------------

  logic             restore;
  logic [15:0]      restore_phase;
  logic [22:0]      restore_step;
  logic [5:0][15:0] restore_history;
  logic             sample_active;
  logic             save;
  logic             head_discard;
  logic             next_discard;
  logic [255:0]     save_data;
  logic             table_enable;
  logic             table_write;
  logic [5:0]       table_address;
  logic [255:0]     table_write_data;
  logic [255:0]     table_read_data;
  logic             lane_clock_enable;
  logic             lane_rst_n;

  rrc_dwell_seq u_dwell_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sf_time           (sf_time),
    .descriptor_valid  (descriptor_valid),
    .descriptor_beam   (descriptor_beam),
    .descriptor_dwell  (descriptor_dwell),
    .descriptor_start  (descriptor_start),
    .descriptor_length (descriptor_length),
    .descriptor_step   (descriptor_step),
    .intake            (intake),
    .active_beam       (active_beam),
    .active_dwell      (active_dwell),
    .head_valid        (head_valid),
    .head_beam         (head_beam),
    .head_dwell        (head_dwell),
    .head_wide         (head_wide),
    .coef_length       (coef_length),
    .coef_allowed      (coef_allowed),
    .entry_write       (entry_write),
    .entry_beam        (entry_beam),
    .entry_data        (entry_data),
    .entry_ready       (entry_ready),
    .restore           (restore),
    .restore_phase     (restore_phase),
    .restore_step      (restore_step),
    .restore_history   (restore_history),
    .sample_active     (sample_active),
    .save              (save),
    .head_discard      (head_discard),
    .next_discard      (next_discard),
    .save_data         (save_data),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .lane_clock_enable (lane_clock_enable),
    .lane_rst_n        (lane_rst_n),
    .stat_dwell_active (stat_dwell_active),
    .stat_beam         (stat_beam),
    .stat_desc_drop    (stat_desc_drop),
    .stat_entry_reject (stat_entry_reject)
  );

  rrc_beam_table u_beam_table (
    .clk        (core_clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Gearbox, accumulator and window
  // ---------------------------------------------------------------------------

  logic [8:0][15:0] gearbox_symbol;
  logic [4:0]       shift_select;
  logic [15:0]      save_phase;
  logic             phase_valid;
  logic [7:0][7:0]  lane_phase;
  logic             lane_valid;
  logic [7:0][1:0]  lane_offset;
  logic [239:0]     window;
  logic [239:0]     lane_window;

  rrc_gearbox u_gearbox (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .write            (symbol_write),
    .write_next       (symbol_next),
    .write_count      (symbol_count),
    .write_symbol     (symbol_data),
    .fit              (gearbox_fit),
    .fit_next         (gearbox_fit_next),
    .ahead_wide       (head_wide),
    .beat_discard     (symbol_discard),
    .restore          (restore),
    .intake           (intake),
    .shift_select     (shift_select),
    .discard_leftover (save),
    .discard_all      (head_discard),
    .discard_next     (next_discard),
    .symbol           (gearbox_symbol),
    .stat_beat_drop   (stat_beat_drop),
    .stat_underrun    (stat_underrun)
  );

  rrc_phase_acc u_phase_acc (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .restore       (restore),
    .restore_phase (restore_phase),
    .restore_step  (restore_step),
    .sample_active (sample_active),
    .shift_select  (shift_select),
    .save_phase    (save_phase),
    .phase_valid   (phase_valid),
    .lane_phase    (lane_phase),
    .lane_valid    (lane_valid),
    .lane_offset   (lane_offset)
  );

  rrc_window u_window (
    .clk             (core_clk),
    .restore         (restore),
    .restore_history (restore_history),
    .gearbox_symbol  (gearbox_symbol),
    .sample_active   (sample_active),
    .intake          (intake),
    .shift_select    (shift_select),
    .phase_valid     (phase_valid),
    .window          (window),
    .lane_window     (lane_window)
  );

  assign save_data = {save_phase, window};

  // ---------------------------------------------------------------------------
  // Coefficient banks
  // ---------------------------------------------------------------------------

  logic [7:0][COEF_W-1:0] coef_word;

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_0 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[0]),
    .write_enable  (coef_write[0]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[0])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_1 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[1]),
    .write_enable  (coef_write[1]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[1])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_2 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[2]),
    .write_enable  (coef_write[2]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[2])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_3 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[3]),
    .write_enable  (coef_write[3]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[3])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_4 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[4]),
    .write_enable  (coef_write[4]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[4])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_5 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[5]),
    .write_enable  (coef_write[5]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[5])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_6 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[6]),
    .write_enable  (coef_write[6]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[6])
  );

  rrc_coef_bank #(.TAPS(TAPS)) u_coef_bank_7 (
    .clk           (core_clk),
    .read_enable   (phase_valid),
    .read_address  (lane_phase[7]),
    .write_enable  (coef_write[7]),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_data     (coef_word[7])
  );

  // ---------------------------------------------------------------------------
  // Lane root gates
  // ---------------------------------------------------------------------------

  logic [7:0] clk_lane;

  rrc_clock_gate u_root_gate_0 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[0])
  );

  rrc_clock_gate u_root_gate_1 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[1])
  );

  rrc_clock_gate u_root_gate_2 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[2])
  );

  rrc_clock_gate u_root_gate_3 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[3])
  );

  rrc_clock_gate u_root_gate_4 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[4])
  );

  rrc_clock_gate u_root_gate_5 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[5])
  );

  rrc_clock_gate u_root_gate_6 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[6])
  );

  rrc_clock_gate u_root_gate_7 (
    .clk         (core_clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane[7])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [7:0][23:0] lane_sample;
  logic [7:0]       lane_sample_valid;

  rrc_lane u_lane_0 (
    .clk_lane   (clk_lane[0]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[0]),
    .coef_data  (coef_word[0]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[0]),
    .smp_valid  (lane_sample_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  rrc_lane u_lane_1 (
    .clk_lane   (clk_lane[1]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[1]),
    .coef_data  (coef_word[1]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[1]),
    .smp_valid  (lane_sample_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  rrc_lane u_lane_2 (
    .clk_lane   (clk_lane[2]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[2]),
    .coef_data  (coef_word[2]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[2]),
    .smp_valid  (lane_sample_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  rrc_lane u_lane_3 (
    .clk_lane   (clk_lane[3]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[3]),
    .coef_data  (coef_word[3]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[3]),
    .smp_valid  (lane_sample_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  rrc_lane u_lane_4 (
    .clk_lane   (clk_lane[4]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[4]),
    .coef_data  (coef_word[4]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[4]),
    .smp_valid  (lane_sample_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  rrc_lane u_lane_5 (
    .clk_lane   (clk_lane[5]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[5]),
    .coef_data  (coef_word[5]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[5]),
    .smp_valid  (lane_sample_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  rrc_lane u_lane_6 (
    .clk_lane   (clk_lane[6]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[6]),
    .coef_data  (coef_word[6]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[6]),
    .smp_valid  (lane_sample_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  rrc_lane u_lane_7 (
    .clk_lane   (clk_lane[7]),
    .lane_rst_n (lane_rst_n),
    .win_data   (lane_window),
    .win_offset (lane_offset[7]),
    .coef_data  (coef_word[7]),
    .in_valid   (lane_valid),
    .smp_data   (lane_sample[7]),
    .smp_valid  (lane_sample_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Sample output
  // ---------------------------------------------------------------------------

  rrc_sample_out u_sample_out (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_data  (lane_sample),
    .lane_valid (lane_sample_valid),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid)
  );

endmodule
