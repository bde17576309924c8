// ---------------------------------------------------------------------------
// rrc_lane_adder.sv
// Sklansky parallel-prefix adder
// ---------------------------------------------------------------------------

module rrc_lane_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carry out of the top bit is not formed, so the prefix tree spans
  // WIDTH - 1 bits and the sum wraps modulo 2^WIDTH.
  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;

  // Group propagates that no later level reads are left to synthesis to remove.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][SPAN-1:0] gen;
  logic [LEVELS:0][SPAN-1:0] prop;
  /* verilator lint_on UNUSEDSIGNAL */

  assign half_sum = a ^ b;

  // Bit generate and propagate
  assign prop[0] = half_sum[SPAN-1:0];
  assign gen[0]  = (a[SPAN-1:0] & b[SPAN-1:0]) | {{(SPAN-1){1'b0}}, half_sum[0] & carry_in};

  // Prefix levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_node
        localparam int J = ((i >> l) << l) - 1;

        assign gen[l+1][i]  = gen[l][i] | (prop[l][i] & gen[l][J]);
        assign prop[l+1][i] = prop[l][i] & prop[l][J];
      end else begin : g_pass
        assign gen[l+1][i]  = gen[l][i];
        assign prop[l+1][i] = prop[l][i];
      end
    end
  end

  // Sum
  assign sum = half_sum ^ {gen[LEVELS], carry_in};

endmodule
