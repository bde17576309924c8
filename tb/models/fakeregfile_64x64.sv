// ---------------------------------------------------------------------------
// fakeregfile_64x64.sv
// Simulation model of the 64x64 two-clock register file
// ---------------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // Write port
  // An unknown enable or address corrupts the whole array, as the kit's
  // model does, so that a four-state run cannot hide it.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Read port
  // rdata_out holds its last value between reads.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
