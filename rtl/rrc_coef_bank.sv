// ---------------------------------------------------------------------------
// rrc_coef_bank.sv
// Coefficient bank of one lane, 256 phases
// ---------------------------------------------------------------------------

module rrc_coef_bank #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               read_enable,
  input  logic [7:0]         read_address,
  input  logic               write_enable,
  input  logic [7:0]         write_address,
  input  logic [TAPS*10-1:0] write_data,
  output logic [TAPS*10-1:0] read_data
);

  localparam int WIDTH = TAPS * 10;

  logic [7:0]   address;
  logic [127:0] word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits above the last tap are written as 0 and never read.
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign address = write_enable ? write_address : read_address;
  assign word    = {{(128-WIDTH){1'b0}}, write_data};

  fakeram_256x128 u_ram (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (word),
    .clk     (clk),
    .ce_in   (read_enable || write_enable)
  );

  assign read_data = read_word[WIDTH-1:0];

  // Coefficient packets are applied only while no dwell reads the banks.
  assert property (@(posedge clk) !(read_enable && write_enable));

endmodule
