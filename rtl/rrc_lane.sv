// ---------------------------------------------------------------------------
// rrc_lane.sv
// Polyphase complex FIR lane, 12 taps
// ---------------------------------------------------------------------------

module rrc_lane #(
  parameter  int TAPS   = 12,
  localparam int WINDOW = TAPS + 3
) (
  input  logic                 clk_lane,
  input  logic                 lane_rst_n,
  input  logic [WINDOW*16-1:0] win_data,
  input  logic [1:0]           win_offset,
  input  logic [TAPS*10-1:0]   coef_data,
  input  logic                 in_valid,
  output logic [23:0]          smp_data,
  output logic                 smp_valid,
  // Scan is inserted and stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           scan_out
);

  // One product can reach +2^16 (-128 x -512), so a sum of n products needs
  // PROD_W - 1 + clog2(n + 1) bits: 19, 20 and 21 bits for 3, 6 and 12.
  localparam int SYM_W  = 8;
  localparam int COEF_W = 10;
  localparam int PROD_W = SYM_W + COEF_W;
  localparam int GROUPS = 4;
  localparam int ADD1_W = PROD_W + 1;
  localparam int ADD2_W = PROD_W + 2;
  localparam int ACC_W  = PROD_W + 3;
  localparam int RND_W  = ACC_W - 6;
  localparam int OUT_W  = 12;

  if (TAPS < 10 || TAPS > 12) begin : g_taps_check
    $error("rrc_lane: TAPS must lie between 10 and 12");
  end

  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic [6:0] valid_r;

  always_ff @(posedge clk_lane) begin
    if (!lane_rst_n) begin
      valid_r   <= '0;
      smp_valid <= 1'b0;
    end else begin
      valid_r   <= {valid_r[5:0], in_valid};
      smp_valid <= valid_r[6];
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // Channel index 1 is I and 0 is Q, matching the port packing.
  logic [WINDOW-1:0][1:0][SYM_W-1:0] win_r;
  logic [1:0]                        offset_r;
  logic [TAPS-1:0][COEF_W-1:0]       coef_r;

  always_ff @(posedge clk_lane) begin
    win_r    <= win_data;
    offset_r <= win_offset;
    coef_r   <= coef_data;
  end

  // ---------------------------------------------------------------------------
  // Offset select
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][1:0][SYM_W-1:0] tap_sym;
  logic [TAPS-1:0][COEF_W:0]       coef_neg;
  logic [TAPS-1:0][1:0][SYM_W-1:0] tap_sym_r;
  logic [TAPS-1:0][COEF_W-1:0]     tap_coef_r;
  logic [TAPS-1:0][COEF_W:0]       tap_coef_neg_r;

  for (genvar j = 0; j < TAPS; j++) begin : g_select
    logic [3:0][1:0][SYM_W-1:0] candidate;

    assign candidate  = win_r[j +: 4];
    assign tap_sym[j] = candidate[offset_r];

    // The negated tap is formed a stage early to keep its increment off the
    // product path. With exact negative multiples the Booth rows carry no
    // negation bits, so two carry-save levels finish each product.
    rrc_lane_adder #(.WIDTH(COEF_W+1)) u_negate (
      .a        (~{coef_r[j][COEF_W-1], coef_r[j]}),
      .b        ('0),
      .carry_in (1'b1),
      .sum      (coef_neg[j])
    );
  end

  always_ff @(posedge clk_lane) begin
    tap_sym_r      <= tap_sym;
    tap_coef_r     <= coef_r;
    tap_coef_neg_r <= coef_neg;
  end

  // ---------------------------------------------------------------------------
  // Product stage 1, Booth rows to carry-save
  // ---------------------------------------------------------------------------

  // Each product is kept in carry-save form modulo 2^ADD1_W, the width of
  // its group sum, because the two rows only add up to the product modulo
  // their own width.
  logic [TAPS-1:0][1:0][ADD1_W-1:0] pp_sum;
  logic [TAPS-1:0][1:0][ADD1_W-1:0] pp_carry;
  logic [TAPS-1:0][1:0][ADD1_W-1:0] pp_sum_r;
  logic [TAPS-1:0][1:0][ADD1_W-1:0] pp_carry_r;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    rrc_lane_tap #(.WIDTH(ADD1_W)) u_tap (
      .symbol    (tap_sym_r[j]),
      .coef      (tap_coef_r[j]),
      .coef_neg  (tap_coef_neg_r[j]),
      .sum_row   (pp_sum[j]),
      .carry_row (pp_carry[j])
    );
  end

  always_ff @(posedge clk_lane) begin
    pp_sum_r   <= pp_sum;
    pp_carry_r <= pp_carry;
  end

  // ---------------------------------------------------------------------------
  // Product stage 2, groups of three products in carry-save
  // ---------------------------------------------------------------------------

  localparam int CS_MSB = ADD1_W - 2;

  function automatic logic [ADD1_W-1:0] carries(input logic [CS_MSB:0] x,
                                                input logic [CS_MSB:0] y,
                                                input logic [CS_MSB:0] z);
    return {(x & y) | (x & z) | (y & z), 1'b0};
  endfunction

  logic [GROUPS-1:0][1:0][ADD1_W-1:0] group_sum;
  logic [GROUPS-1:0][1:0][ADD1_W-1:0] group_carry;
  logic [GROUPS-1:0][1:0][ADD1_W-1:0] group_sum_r;
  logic [GROUPS-1:0][1:0][ADD1_W-1:0] group_carry_r;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar ch = 0; ch < 2; ch++) begin : g_channel
      logic [5:0][ADD1_W-1:0] row;
      logic [ADD1_W-1:0]      sum1a;
      logic [ADD1_W-1:0]      carry1a;
      logic [ADD1_W-1:0]      sum1b;
      logic [ADD1_W-1:0]      carry1b;
      logic [ADD1_W-1:0]      sum2;
      logic [ADD1_W-1:0]      carry2;

      // Missing taps for TAPS below 12
      for (genvar t = 0; t < 3; t++) begin : g_term
        if (3*g + t < TAPS) begin : g_product
          assign row[2*t]   = pp_sum_r[3*g+t][ch];
          assign row[2*t+1] = pp_carry_r[3*g+t][ch];
        end else begin : g_zero
          assign row[2*t]   = '0;
          assign row[2*t+1] = '0;
        end
      end

      // Level 1, six rows to four
      assign sum1a   = row[0] ^ row[1] ^ row[2];
      assign carry1a = carries(row[0][CS_MSB:0], row[1][CS_MSB:0], row[2][CS_MSB:0]);
      assign sum1b   = row[3] ^ row[4] ^ row[5];
      assign carry1b = carries(row[3][CS_MSB:0], row[4][CS_MSB:0], row[5][CS_MSB:0]);

      // Level 2, four rows to three
      assign sum2   = sum1a ^ carry1a ^ sum1b;
      assign carry2 = carries(sum1a[CS_MSB:0], carry1a[CS_MSB:0], sum1b[CS_MSB:0]);

      // Level 3, three rows to two
      assign group_sum[g][ch]   = sum2 ^ carry2 ^ carry1b;
      assign group_carry[g][ch] = carries(sum2[CS_MSB:0], carry2[CS_MSB:0], carry1b[CS_MSB:0]);
    end
  end

  always_ff @(posedge clk_lane) begin
    group_sum_r   <= group_sum;
    group_carry_r <= group_carry;
  end

  // ---------------------------------------------------------------------------
  // Adder stage 1, group sums
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][1:0][ADD1_W-1:0] add1;
  logic [GROUPS-1:0][1:0][ADD1_W-1:0] add1_r;

  for (genvar g = 0; g < GROUPS; g++) begin : g_add1
    for (genvar ch = 0; ch < 2; ch++) begin : g_channel
      rrc_lane_adder #(.WIDTH(ADD1_W)) u_adder (
        .a        (group_sum_r[g][ch]),
        .b        (group_carry_r[g][ch]),
        .carry_in (1'b0),
        .sum      (add1[g][ch])
      );
    end
  end

  always_ff @(posedge clk_lane) begin
    add1_r <= add1;
  end

  // ---------------------------------------------------------------------------
  // Adder stage 2, pairs of groups
  // ---------------------------------------------------------------------------

  logic [1:0][1:0][ADD2_W-1:0] add2;
  logic [1:0][1:0][ADD2_W-1:0] add2_r;

  for (genvar k = 0; k < 2; k++) begin : g_add2
    for (genvar ch = 0; ch < 2; ch++) begin : g_channel
      rrc_lane_adder #(.WIDTH(ADD2_W)) u_adder (
        .a        ({add1_r[2*k][ch][ADD1_W-1], add1_r[2*k][ch]}),
        .b        ({add1_r[2*k+1][ch][ADD1_W-1], add1_r[2*k+1][ch]}),
        .carry_in (1'b0),
        .sum      (add2[k][ch])
      );
    end
  end

  always_ff @(posedge clk_lane) begin
    add2_r <= add2;
  end

  // ---------------------------------------------------------------------------
  // Adder stage 3, final sum
  // ---------------------------------------------------------------------------

  // Bits 4 to 0 only carry into the rounding bit, so they are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][ACC_W-1:0] acc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][ACC_W-6:0] acc_r;

  for (genvar ch = 0; ch < 2; ch++) begin : g_add3
    rrc_lane_adder #(.WIDTH(ACC_W)) u_adder (
      .a        ({add2_r[0][ch][ADD2_W-1], add2_r[0][ch]}),
      .b        ({add2_r[1][ch][ADD2_W-1], add2_r[1][ch]}),
      .carry_in (1'b0),
      .sum      (acc[ch])
    );
  end

  always_ff @(posedge clk_lane) begin
    acc_r[1] <= acc[1][ACC_W-1:5];
    acc_r[0] <= acc[0][ACC_W-1:5];
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------

  // Round half up is (acc >>> 6) plus bit 5. It cannot overflow RND_W bits,
  // because |acc| stays below 12 x 2^16.
  logic [1:0][OUT_W-1:0] saturated;

  for (genvar ch = 0; ch < 2; ch++) begin : g_round
    logic [RND_W-1:0] rounded;
    logic             overflow;

    rrc_lane_adder #(.WIDTH(RND_W)) u_adder (
      .a        (acc_r[ch][RND_W:1]),
      .b        ('0),
      .carry_in (acc_r[ch][0]),
      .sum      (rounded)
    );

    assign overflow = rounded[RND_W-1:OUT_W-1] != {(RND_W-OUT_W+1){rounded[RND_W-1]}};

    assign saturated[ch] = overflow ? {rounded[RND_W-1], {(OUT_W-1){~rounded[RND_W-1]}}}
                                    : rounded[OUT_W-1:0];
  end

  // The register is cleared rather than gated after it, so smp_data stays a
  // flop output and reads 0 whenever smp_valid is low.
  always_ff @(posedge clk_lane) begin
    if (!lane_rst_n || !valid_r[6]) begin
      smp_data <= '0;
    end else begin
      smp_data <= saturated;
    end
  end

endmodule
