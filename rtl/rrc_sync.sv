// ---------------------------------------------------------------------------
// rrc_sync.sv
// Two-stage synchronizer with synchronous clear
// ---------------------------------------------------------------------------

module rrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      q           <= '0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
