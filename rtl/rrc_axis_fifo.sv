// ---------------------------------------------------------------------------
// rrc_axis_fifo.sv
// Two-clock input FIFO with packet check
// ---------------------------------------------------------------------------

module rrc_axis_fifo (
  input  logic         clk_sym,
  input  logic         sym_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic [127:0] beat_data,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_flush,
  output logic         pkt_drop
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic         sym_fifo_reset;
  logic         core_fifo_reset;
  logic [6:0]   publish_gray;
  logic [6:0]   read_gray;
  logic         drop_toggle;
  logic         read_issue;
  logic [6:0]   read_pointer;
  logic [127:0] ram_data;

  // FIFO reset handshake
  //
  // A side enters its FIFO reset on its own reset or on the other side's
  // reset seen through a synchronizer. It leaves when it sees neither reset
  // and has seen the other side's flag at 1 during this FIFO reset, after
  // its own reset. The reset side raises its flag first and keeps it up until
  // it sees the other flag, and the two FIFO resets therefore always overlap.
  // In the overlap every pointer and every held copy is 0. The side that
  // leaves first cannot move its pointer before the other leaves, because
  // the core side reads only published beats and s_axis_tready waits for the
  // core flag to fall. A side never compares a live pointer with a copy from
  // before the reset.
  //
  // No case deadlocks. A reset lasts at least two cycles of its own clock,
  // longer than one cycle of the other clock, and the other side always sees
  // it. With one reset (clk_core alone or clk_sym alone) the other side then
  // stays in FIFO reset for at least two of its own cycles after that reset
  // ends. This is longer than one cycle of the reset side, which samples the
  // other flag in that time, and both sides leave. With both resets,
  // overlapping and released in either order, both flags are up together,
  // each side sees the other, and each leaves once it sees the later reset
  // end. The argument needs each clock period to be less than twice the
  // other (1.0 ns and 1.6 ns).
  //
  // The handshake synchronizers are never cleared, because each side must
  // keep watching the other through its own reset.

  // ===========================================================================
  // Symbol side: FIFO reset
  // ===========================================================================

  logic core_rst_n_at_sym;
  logic core_fifo_reset_at_sym;
  logic sym_seen_core;
  logic sym_clear;

  rrc_sync u_core_reset_to_sym (
    .clk   (clk_sym),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_at_sym)
  );

  rrc_sync u_core_state_to_sym (
    .clk   (clk_sym),
    .rst_n (1'b1),
    .d     (core_fifo_reset),
    .q     (core_fifo_reset_at_sym)
  );

  assign sym_clear = !sym_rst_n || !core_rst_n_at_sym || (sym_fifo_reset && !sym_seen_core);

  always_ff @(posedge clk_sym) begin
    sym_fifo_reset <= sym_clear;
  end

  always_ff @(posedge clk_sym) begin
    if (!sym_rst_n || !sym_fifo_reset) begin
      sym_seen_core <= 1'b0;
    end else if (core_fifo_reset_at_sym) begin
      sym_seen_core <= 1'b1;
    end
  end

  // ===========================================================================
  // Symbol side: packet check and write
  // ===========================================================================

  logic [5:0] header_length;
  logic       beat_taken;
  logic       first_beat;
  logic       last_expected;
  logic       packet_beat;
  logic       commit_packet;
  logic       extend_packet;
  logic       drop_packet;
  logic       in_packet;
  logic [5:0] beats_left;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] commit_pointer;
  logic [6:0] read_gray_at_sym;
  logic [6:0] read_pointer_at_sym;
  logic       full_next;

  assign header_length = s_axis_tdata[125:120];
  assign beat_taken    = s_axis_tvalid && s_axis_tready;
  assign first_beat    = header_length != 6'd0;
  assign last_expected = in_packet ? (beats_left == 6'd1) : (header_length == 6'd1);
  assign packet_beat   = beat_taken && (in_packet || first_beat);
  assign commit_packet = packet_beat && last_expected && s_axis_tlast;
  assign extend_packet = packet_beat && !last_expected && !s_axis_tlast;
  assign drop_packet   = beat_taken && !commit_packet && !extend_packet;

  always_comb begin
    if (drop_packet) begin
      write_pointer_next = commit_pointer;
    end else if (packet_beat) begin
      write_pointer_next = write_pointer + 7'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  always_ff @(posedge clk_sym) begin
    if (sym_clear) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      in_packet      <= 1'b0;
      beats_left     <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (commit_packet) begin
        commit_pointer <= write_pointer + 7'd1;
      end
      if (extend_packet) begin
        in_packet  <= 1'b1;
        beats_left <= (in_packet ? beats_left : header_length) - 6'd1;
      end else if (commit_packet || drop_packet) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Room counts the uncommitted beats as well. A packet of 63 beats always
  // fits, and full means 64 beats written and not yet read.
  rrc_sync #(.WIDTH(7)) u_read_gray_to_sym (
    .clk   (clk_sym),
    .rst_n (!sym_fifo_reset),
    .d     (read_gray),
    .q     (read_gray_at_sym)
  );

  assign read_pointer_at_sym = gray_to_binary(read_gray_at_sym);

  // The three fill levels are formed from registers alone, and the beat on
  // the interface only selects among them, so that the input path to the
  // ready register is the packet check and one mux.
  logic full_if_kept;
  logic full_if_added;
  logic full_if_dropped;

  assign full_if_kept    = (write_pointer - read_pointer_at_sym) == 7'd64;
  assign full_if_added   = (write_pointer - read_pointer_at_sym) == 7'd63;
  assign full_if_dropped = (commit_pointer - read_pointer_at_sym) == 7'd64;

  always_comb begin
    if (drop_packet) begin
      full_next = full_if_dropped;
    end else if (packet_beat) begin
      full_next = full_if_added;
    end else begin
      full_next = full_if_kept;
    end
  end

  // The ready register is cleared a cycle after the FIFO reset starts, and
  // s_axis_tready must be low from the moment rst_sym_n falls, before any
  // clk_sym edge, also from a random power-up state. The clk_sym reset
  // synchronizer clears asynchronously, so its output masks the register.
  logic tready_q;

  always_ff @(posedge clk_sym) begin
    tready_q <= !sym_clear && !core_fifo_reset_at_sym && !full_next;
  end

  assign s_axis_tready = tready_q && sym_rst_n;

  rrc_fifo_ram u_ram_upper (
    .write_clk     (clk_sym),
    .write_enable  (packet_beat),
    .write_address (write_pointer[5:0]),
    .write_data    (s_axis_tdata[127:64]),
    .read_clk      (clk_core),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_data[127:64])
  );

  rrc_fifo_ram u_ram_lower (
    .write_clk     (clk_sym),
    .write_enable  (packet_beat),
    .write_address (write_pointer[5:0]),
    .write_data    (s_axis_tdata[63:0]),
    .read_clk      (clk_core),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_data[63:0])
  );

  // ===========================================================================
  // Symbol side: publish
  // ===========================================================================

  // A commit can move the committed pointer by up to 63 beats, but a Gray
  // code crosses clocks safely only in steps of one. The published pointer
  // therefore follows the committed pointer by one beat per clk_sym cycle,
  // and only its Gray code crosses.
  logic [6:0] publish_pointer;
  logic [6:0] publish_pointer_next;

  assign publish_pointer_next = publish_pointer + 7'd1;

  always_ff @(posedge clk_sym) begin
    if (sym_clear) begin
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else if (publish_pointer != commit_pointer) begin
      publish_pointer <= publish_pointer_next;
      publish_gray    <= publish_pointer_next ^ (publish_pointer_next >> 1);
    end
  end

  // ===========================================================================
  // Symbol side: drop events
  // ===========================================================================

  // The toggle changes at most once per clk_sym cycle (1.6 ns), and every
  // level therefore lasts longer than one clk_core period (1.0 ns). The core
  // side samples each level and no event is lost. A beat taken in the cycle
  // that enters the FIFO reset is lost with the FIFO contents and is not
  // reported.
  always_ff @(posedge clk_sym) begin
    if (!sym_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (drop_packet && !sym_clear) begin
      drop_toggle <= !drop_toggle;
    end
  end

  // ===========================================================================
  // Core side: FIFO reset
  // ===========================================================================

  logic sym_rst_n_at_core;
  logic sym_fifo_reset_at_core;
  logic core_seen_sym;
  logic core_clear;

  rrc_sync u_sym_reset_to_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (sym_rst_n),
    .q     (sym_rst_n_at_core)
  );

  rrc_sync u_sym_state_to_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (sym_fifo_reset),
    .q     (sym_fifo_reset_at_core)
  );

  assign core_clear = !core_rst_n || !sym_rst_n_at_core || (core_fifo_reset && !core_seen_sym);

  always_ff @(posedge clk_core) begin
    core_fifo_reset <= core_clear;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !core_fifo_reset) begin
      core_seen_sym <= 1'b0;
    end else if (sym_fifo_reset_at_core) begin
      core_seen_sym <= 1'b1;
    end
  end

  assign beat_flush = core_fifo_reset;

  // ===========================================================================
  // Core side: read and output buffer
  // ===========================================================================

  // A reset of clk_sym alone zeroes the published pointer before the core
  // side sees the reset, and the copy can show a code from that jump for one
  // cycle. A read issued on it does no harm, because its data would reach
  // beat_data one cycle later, when the reset request has arrived and
  // clears the buffer.
  logic [6:0]   publish_gray_at_core;
  logic [6:0]   read_pointer_next;
  logic         beat_accepted;
  logic         buffer_open;
  logic         read_pending;
  logic         spare_valid;
  logic [127:0] spare_data;

  rrc_sync #(.WIDTH(7)) u_publish_gray_to_core (
    .clk   (clk_core),
    .rst_n (!core_fifo_reset),
    .d     (publish_gray),
    .q     (publish_gray_at_core)
  );

  // Up to two beats are held or in flight, in the head (beat_data) and the
  // spare. A read can then be issued in every cycle in which a beat is taken.
  assign beat_accepted     = beat_valid && beat_ready;
  assign buffer_open       = !beat_valid || (!spare_valid && !read_pending);
  assign read_issue        = !core_clear && (publish_gray_at_core != read_gray) && (buffer_open || beat_accepted);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Head
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
    end else if (beat_accepted && spare_valid) begin
      beat_data <= spare_data;
    end else if ((beat_accepted || !beat_valid) && read_pending) begin
      beat_valid <= 1'b1;
      beat_data  <= ram_data;
    end else if (beat_accepted) begin
      beat_valid <= 1'b0;
    end
  end

  // Spare
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      spare_valid <= 1'b0;
    end else if (read_pending && beat_valid && !beat_accepted) begin
      spare_valid <= 1'b1;
    end else if (beat_accepted) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && beat_valid && !beat_accepted) begin
      spare_data <= ram_data;
    end
  end

  // ===========================================================================
  // Core side: drop report
  // ===========================================================================

  // The toggle path is not cleared, so that a reset of clk_core alone does
  // not turn the current toggle level into an event. A reset of clk_sym
  // clears the toggle before the core side sees the reset, and the extra
  // register delays that change until the reset request masks it.
  logic drop_toggle_at_core;
  logic drop_toggle_late;
  logic drop_toggle_last;

  rrc_sync u_drop_toggle_to_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (drop_toggle),
    .q     (drop_toggle_at_core)
  );

  always_ff @(posedge clk_core) begin
    drop_toggle_late <= drop_toggle_at_core;
    drop_toggle_last <= drop_toggle_late;
  end

  always_ff @(posedge clk_core) begin
    pkt_drop <= !core_clear && (drop_toggle_late != drop_toggle_last);
  end

endmodule
