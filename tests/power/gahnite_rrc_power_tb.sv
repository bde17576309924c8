// ---------------------------------------------------------------------------
// gahnite_rrc_power_tb.sv
// Top testbench with an activity dump of its window
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gahnite_rrc_power_tb;

  gahnite_rrc_tb bench ();

  string vcd_file;

  // Dump from the first cycle of the window
  // The dump is opened only at the window's start, because $dumpoff has no
  // effect in a Verilator build. It runs to the end of the run, and the
  // script that reads it cuts off the tail after the window.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    wait (bench.loaded);
    if (bench.window_to > bench.window_from) begin
      #(bench.window_from * bench.period_ns - $realtime);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
