// ---------------------------------------------------------------------------
// rrc_sample_out.sv
// Sample output registers
// ---------------------------------------------------------------------------

module rrc_sample_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][23:0] lane_data,
  input  logic [7:0]       lane_valid,
  output logic [191:0]     smp_data,
  output logic             smp_valid
);

  // Lanes give 0 while not valid, so one load after the last sample clears
  // the register and it then holds. The reset is part of the load enable, so
  // that synthesis can gate the clock of all 192 flops.
  logic load;

  assign load = !rst_n || |lane_valid || smp_valid;

  always_ff @(posedge clk) begin
    if (load) begin
      smp_data <= rst_n ? lane_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= |lane_valid;
    end
  end

endmodule
