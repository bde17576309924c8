// ---------------------------------------------------------------------------
// rrc_lane_tap.sv
// Booth products of one tap, carry-save
// ---------------------------------------------------------------------------

module rrc_lane_tap #(
  parameter int WIDTH = 19
) (
  input  logic [1:0][7:0]       symbol,
  input  logic [9:0]            coef,
  input  logic [10:0]           coef_neg,
  output logic [1:0][WIDTH-1:0] sum_row,
  output logic [1:0][WIDTH-1:0] carry_row
);

  if (WIDTH < 19) begin : g_width_check
    $error("rrc_lane_tap: WIDTH must be at least 19");
  end

  // ---------------------------------------------------------------------------
  // Coefficient multiples
  // ---------------------------------------------------------------------------

  logic [11:0] coef_x1;
  logic [11:0] coef_x2;
  logic [11:0] coef_n1;
  logic [11:0] coef_n2;

  assign coef_x1 = {{2{coef[9]}}, coef};
  assign coef_x2 = {coef[9], coef, 1'b0};
  assign coef_n1 = {coef_neg[10], coef_neg};
  assign coef_n2 = {coef_neg, 1'b0};

  // ---------------------------------------------------------------------------
  // Radix-4 Booth products, I and Q
  // ---------------------------------------------------------------------------

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic [8:0]         recode;
    logic [3:0][11:0]   pp;
    logic [WIDTH-1:0]   row0;
    logic [WIDTH-1:0]   row1;
    logic [WIDTH-1:4]   row2;
    logic [WIDTH-1:6]   row3;
    logic [WIDTH-1:0]   sum1;
    logic [WIDTH-1:0]   carry1;

    assign recode = {symbol[ch], 1'b0};

    // Digit select
    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic [2:0] bits;
      logic       plus1;
      logic       plus2;
      logic       minus1;
      logic       minus2;

      assign bits   = recode[2*i +: 3];
      assign plus1  = ~bits[2] & (bits[1] ^ bits[0]);
      assign plus2  = ~bits[2] & bits[1] & bits[0];
      assign minus1 = bits[2] & (bits[1] ^ bits[0]);
      assign minus2 = bits[2] & ~bits[1] & ~bits[0];
      assign pp[i]  = ({12{plus1}}  & coef_x1)
                    | ({12{plus2}}  & coef_x2)
                    | ({12{minus1}} & coef_n1)
                    | ({12{minus2}} & coef_n2);
    end

    // Rows at weights 1, 4, 16 and 64. Sign extension is replaced by an
    // inverted sign bit per row and the constant -(2^11 + 2^13 + 2^15 + 2^17)
    // modulo 2^WIDTH, folded into the rows.
    assign row0 = {{(WIDTH-14){1'b0}}, ~pp[0][11], pp[0][11], pp[0][11], pp[0][10:0]};
    assign row1 = {{(WIDTH-15){1'b0}}, 1'b1, ~pp[1][11], pp[1][10:0], 2'b00};
    assign row2 = {{(WIDTH-17){1'b0}}, 1'b1, ~pp[2][11], pp[2][10:0]};
    assign row3 = {{(WIDTH-18){1'b1}}, ~pp[3][11], pp[3][10:0]};

    // Level 1, rows 0 to 2 from column 4
    assign sum1   = {row0[WIDTH-1:4] ^ row1[WIDTH-1:4] ^ row2, row0[3:0]};
    assign carry1 = {(row0[WIDTH-2:4] & row1[WIDTH-2:4])
                   | (row0[WIDTH-2:4] & row2[WIDTH-2:4])
                   | (row1[WIDTH-2:4] & row2[WIDTH-2:4]),
                     1'b0,
                     row1[3:0]};

    // Level 2, adds row 3 from column 6
    assign sum_row[ch]   = {sum1[WIDTH-1:6] ^ carry1[WIDTH-1:6] ^ row3, sum1[5:0]};
    assign carry_row[ch] = {(sum1[WIDTH-2:6] & carry1[WIDTH-2:6])
                          | (sum1[WIDTH-2:6] & row3[WIDTH-2:6])
                          | (carry1[WIDTH-2:6] & row3[WIDTH-2:6]),
                            1'b0,
                            carry1[5:0]};
  end

endmodule
