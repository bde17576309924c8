// ---------------------------------------------------------------------------
// asap7_icg_model.sv
// Own behavioural model of the kit's clock gates
// ---------------------------------------------------------------------------

// This model is the project's own. The kit describes its clock gates with
// primitives that Verilator can't run, and Yosys leaves them out when it
// reads the Liberty, whose statetable it doesn't model. The latch is open
// while CLK is low and takes ENA or SE, as that statetable gives it.
`define ASAP7_ICG(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)

`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)
