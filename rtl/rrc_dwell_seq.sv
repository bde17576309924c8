// ---------------------------------------------------------------------------
// rrc_dwell_seq.sv
// Descriptor queue, dwell timing, beam state save and restore
// ---------------------------------------------------------------------------

module rrc_dwell_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [47:0]      sf_time,
  input  logic             descriptor_valid,
  input  logic [5:0]       descriptor_beam,
  input  logic [3:0]       descriptor_dwell,
  input  logic [47:0]      descriptor_start,
  input  logic [23:0]      descriptor_length,
  input  logic [23:0]      descriptor_step,
  output logic             intake,
  output logic [5:0]       active_beam,
  output logic [3:0]       active_dwell,
  output logic             head_valid,
  output logic [5:0]       head_beam,
  output logic [3:0]       head_dwell,
  output logic             head_wide,
  input  logic [5:0]       coef_length,
  output logic             coef_allowed,
  input  logic             entry_write,
  input  logic [5:0]       entry_beam,
  input  logic [255:0]     entry_data,
  output logic             entry_ready,
  output logic             restore,
  output logic [15:0]      restore_phase,
  output logic [22:0]      restore_step,
  output logic [5:0][15:0] restore_history,
  output logic             sample_active,
  output logic             save,
  output logic             head_discard,
  output logic             next_discard,
  input  logic [255:0]     save_data,
  output logic             table_enable,
  output logic             table_write,
  output logic [5:0]       table_address,
  output logic [255:0]     table_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the restore fields of an entry are read back.
  input  logic [255:0]     table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             lane_clock_enable,
  output logic             lane_rst_n,
  output logic             stat_dwell_active,
  output logic [5:0]       stat_beam,
  output logic             stat_desc_drop,
  output logic             stat_entry_reject
);

  typedef struct packed {
    logic [5:0]  beam;
    logic [3:0]  dwell;
    logic [47:0] start;
    logic [23:0] length;
    logic [22:0] step;
    logic [4:0]  flush_end;
  } descriptor_t;

  // Smallest step for flush length n, ceil(15 x 2^21 / n)
  function automatic logic [22:0] flush_step(input int n);
    case (n)
      5:       return 23'd6291456;
      6:       return 23'd5242880;
      7:       return 23'd4493898;
      8:       return 23'd3932160;
      9:       return 23'd3495254;
      10:      return 23'd3145728;
      11:      return 23'd2859753;
      12:      return 23'd2621440;
      13:      return 23'd2419791;
      default: return 23'd2246949;
    endcase
  endfunction

  localparam logic [23:0] STEP_MIN   = 24'd2097152;
  localparam logic [23:0] STEP_MAX   = 24'd6710886;
  localparam logic [23:0] LENGTH_MIN = 24'd32;

  // ---------------------------------------------------------------------------
  // Superframe time
  // ---------------------------------------------------------------------------

  logic [47:0] time_q;

  always_ff @(posedge clk) begin
    time_q <= sf_time;
  end

  // ---------------------------------------------------------------------------
  // Arrival checks
  // ---------------------------------------------------------------------------

  descriptor_t [7:0] queue_q;
  logic [3:0]  count_q;
  logic        start_q;
  logic        drop_q;

  logic [47:0] arrival_lead;
  logic        arrival_late;
  logic        arrival_drop;
  logic [3:0]  flush_count;
  descriptor_t arrival;

  // The lead is taken to sf_time of this cycle, which is time_q + 1.
  assign arrival_lead = descriptor_start - time_q;
  assign arrival_late = arrival_lead[47] || (arrival_lead[46:5] == 42'd0 && arrival_lead[4:0] <= 5'd16);

  assign arrival_drop = count_q == 4'd8
                     || descriptor_step < STEP_MIN
                     || descriptor_step > STEP_MAX
                     || descriptor_length < LENGTH_MIN
                     || arrival_late;

  // Flush length F = 15 - flush_count, stored as F + 1
  always_comb begin
    flush_count = 4'd0;
    for (int n = 5; n < 15; n++) begin
      flush_count = flush_count + 4'(descriptor_step[22:0] >= flush_step(n));
    end
  end

  assign arrival.beam      = descriptor_beam;
  assign arrival.dwell     = descriptor_dwell;
  assign arrival.start     = descriptor_start;
  assign arrival.length    = descriptor_length;
  assign arrival.step      = descriptor_step[22:0];
  assign arrival.flush_end = 5'd16 - {1'b0, flush_count};

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // A full queue refuses an arrival even when the head leaves in the same
  // cycle, so an arrival never takes the slot that the head frees. Every
  // arrival is written to the first free slot, and only the count depends on
  // the arrival checks, which keeps the 48-bit compare off the data enables.
  logic       push;
  logic       pop;
  logic [3:0] tail;

  assign push = descriptor_valid && !arrival_drop;
  assign pop  = start_q || drop_q;
  assign tail = pop ? count_q - 4'd1 : count_q;

  for (genvar k = 0; k < 8; k++) begin : g_queue
    logic        slot;
    descriptor_t next;

    assign slot = tail == 4'(k);

    if (k < 7) begin : g_shift
      assign next = slot ? arrival : queue_q[k+1];
    end else begin : g_last
      assign next = arrival;
    end

    always_ff @(posedge clk) begin
      if (pop || (descriptor_valid && slot)) begin
        queue_q[k] <= next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 4'd0;
    end else begin
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  descriptor_t head;

  assign head       = queue_q[0];
  assign head_valid = count_q != 4'd0;
  assign head_beam  = head.beam;
  assign head_dwell = head.dwell;

  // A head at F of 11 or less may hold the whole gearbox ahead of its start
  assign head_wide  = head.flush_end <= 5'd12;

  // ---------------------------------------------------------------------------
  // Head checks
  // ---------------------------------------------------------------------------

  // The decision is registered, and the head is not checked again while it
  // leaves, so every head gives exactly one start or one drop.
  logic        active_q;
  logic [47:0] active_end_q;
  logic        shadow_valid_q;

  logic [47:0] head_lead;
  logic        check;
  logic        match;
  logic        passed;
  logic        overlap;
  logic        head_drop;

  assign head_lead = head.start - time_q;
  assign check     = head_valid && !start_q && !drop_q;
  assign match     = head.start == time_q;
  assign passed    = head_lead[47];
  assign overlap   = active_q && $signed(head.start - active_end_q) < 48'sd0;
  assign head_drop = check && (passed || overlap || (match && !shadow_valid_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      drop_q  <= 1'b0;
    end else begin
      start_q <= check && match && shadow_valid_q && !overlap;
      drop_q  <= head_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Active dwell
  // ---------------------------------------------------------------------------

  // remaining_q counts down to 0 in the last sample cycle. The save cycle s
  // is the one with remaining_q equal to F.
  logic        intake_q;
  logic        save_q;
  logic        saved_q;
  logic [5:0]  active_beam_q;
  logic [3:0]  active_dwell_q;
  logic [23:0] remaining_q;
  logic [4:0]  flush_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      intake_q      <= 1'b0;
      save_q        <= 1'b0;
      saved_q       <= 1'b0;
      active_beam_q <= 6'd0;
    end else if (start_q) begin
      active_q      <= 1'b1;
      intake_q      <= 1'b1;
      save_q        <= 1'b0;
      saved_q       <= 1'b0;
      active_beam_q <= head.beam;
    end else if (active_q) begin
      active_q      <= remaining_q != 24'd0;
      intake_q      <= intake_q && remaining_q != {19'd0, flush_end_q};
      save_q        <= intake_q && remaining_q == {19'd0, flush_end_q};
      saved_q       <= saved_q || save_q;
      active_beam_q <= remaining_q != 24'd0 ? active_beam_q : 6'd0;
    end
  end

  // The end time is added in two halves, the lower one in the match cycle,
  // to keep a 48-bit carry chain out of the restore cycle. The head does not
  // change between the two.
  logic [24:0] end_lower_q;

  always_ff @(posedge clk) begin
    if (check && match) begin
      end_lower_q <= {1'b0, head.start[23:0]} + {1'b0, head.length};
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      active_dwell_q <= head.dwell;
      remaining_q    <= head.length - 24'd1;
      flush_end_q    <= head.flush_end;
      active_end_q   <= {head.start[47:24] + {23'd0, end_lower_q[24]}, end_lower_q[23:0]};
    end else if (active_q) begin
      remaining_q    <= remaining_q - 24'd1;
    end
  end

  assign intake        = intake_q;
  assign active_beam   = active_beam_q;
  assign active_dwell  = active_dwell_q;
  assign restore       = start_q;
  assign restore_step  = head.step;
  assign sample_active = active_q;
  assign save          = save_q;
  assign head_discard  = drop_q && !intake_q;
  assign next_discard  = drop_q && intake_q;

  // ---------------------------------------------------------------------------
  // Beam table port
  // ---------------------------------------------------------------------------

  // Order: save, configuration write, prefetch. The prefetch waits for the
  // save of an active dwell, so a beam that follows itself reads its new state.
  logic fetch_pending_q;
  logic entry_reject;
  logic config_write;
  logic prefetch;

  assign entry_ready  = !save_q;
  assign entry_reject = (active_q && entry_beam == active_beam_q) || (start_q && entry_beam == head.beam);
  assign config_write = entry_write && !save_q && !entry_reject;

  assign prefetch = head_valid
                 && !shadow_valid_q
                 && !fetch_pending_q
                 && !drop_q
                 && (!active_q || saved_q)
                 && !config_write;

  assign table_enable     = save_q || config_write || prefetch;
  assign table_write      = save_q || config_write;
  assign table_write_data = save_q ? save_data : entry_data;

  always_comb begin
    if (save_q) begin
      table_address = active_beam_q;
    end else if (config_write) begin
      table_address = entry_beam;
    end else begin
      table_address = head.beam;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow of the next entry
  // ---------------------------------------------------------------------------

  // A write to the head's beam lands in the shadow too, also in the cycle in
  // which the prefetch returns the older word.
  logic [5:0][15:0] shadow_history_q;
  logic [15:0]      shadow_phase_q;
  logic             shadow_hit;

  assign shadow_hit = config_write && head_valid && entry_beam == head.beam && (shadow_valid_q || fetch_pending_q);

  always_ff @(posedge clk) begin
    if (shadow_hit) begin
      shadow_history_q <= entry_data[239:144];
      shadow_phase_q   <= entry_data[255:240];
    end else if (fetch_pending_q) begin
      shadow_history_q <= table_read_data[239:144];
      shadow_phase_q   <= table_read_data[255:240];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending_q <= 1'b0;
      shadow_valid_q  <= 1'b0;
    end else begin
      fetch_pending_q <= prefetch;
      shadow_valid_q  <= !pop && (shadow_valid_q || fetch_pending_q);
    end
  end

  assign restore_history = shadow_history_q;
  assign restore_phase   = shadow_phase_q;

  // ---------------------------------------------------------------------------
  // Coefficient guard
  // ---------------------------------------------------------------------------

  // drain_q runs from 9 down to 0 after the last sample cycle. It keeps the
  // lane root gates open until the lane output registers have cleared, and
  // it stands 2 or more while the dwell ended in the last 8 cycles.
  logic [3:0] drain_q;
  logic [7:0] coef_span;
  logic       coef_lead;

  assign coef_span    = {1'b0, coef_length, 1'b0} + 8'd16;
  assign coef_lead    = !head_lead[47] && (head_lead[46:8] != 39'd0 || head_lead[7:0] > coef_span);
  assign coef_allowed = !active_q && drain_q < 4'd2 && (!head_valid || coef_lead);

  // ---------------------------------------------------------------------------
  // Lane clocks and reset
  // ---------------------------------------------------------------------------

  logic lane_enable_q;
  logic lane_rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable_q <= 1'b1;
      drain_q       <= 4'd0;
    end else begin
      lane_enable_q <= start_q || active_q || drain_q != 4'd0;
      drain_q       <= active_q ? 4'd9 : drain_q - 4'(drain_q != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    lane_rst_n_q <= rst_n;
  end

  assign lane_clock_enable = lane_enable_q;
  assign lane_rst_n        = lane_rst_n_q;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic desc_drop_q;
  logic entry_reject_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_drop_q    <= 1'b0;
      entry_reject_q <= 1'b0;
    end else begin
      desc_drop_q    <= (descriptor_valid && arrival_drop) || head_drop;
      entry_reject_q <= entry_write && !save_q && entry_reject;
    end
  end

  assign stat_dwell_active = active_q;
  assign stat_beam         = active_beam_q;
  assign stat_desc_drop    = desc_drop_q;
  assign stat_entry_reject = entry_reject_q;

endmodule
