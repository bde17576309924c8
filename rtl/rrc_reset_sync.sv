// ---------------------------------------------------------------------------
// rrc_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ---------------------------------------------------------------------------

module rrc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic [2:0] release_chain;

  // Only these flops clear asynchronously, so that the reset takes effect
  // without a clock edge. Every other flop uses rst_n as a synchronous reset.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[1:0], 1'b1};
    end
  end

  assign rst_n = release_chain[2];

endmodule
