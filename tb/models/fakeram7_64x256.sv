// ---------------------------------------------------------------------------
// fakeram7_64x256.sv
// Simulation model of the 64x256 beam table SRAM
// ---------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic         known;

  assign known = ce_in === 1'b1 && (we_in === 1'b0 || we_in === 1'b1) && ^addr_in !== 1'bx;

  // Write port
  // A write replaces the word. An unknown enable or address corrupts the
  // whole array, as the kit's model does, so that a four-state run cannot
  // hide it.
  always_ff @(posedge clk) begin
    if (known && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && !known) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Read port
  // rd_out changes only on a read.
  always_ff @(posedge clk) begin
    if (known && !we_in) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0 && !known) begin
      rd_out <= 'x;
    end
  end

endmodule
