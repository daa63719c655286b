// Clock gate cell models

`timescale 1ns/1ps

// The Liberty views describe these cells by a state table, which read_liberty
// leaves out, so the latch and gate are written here, once for every size.
`define CLOCK_GATE_CELL(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) \
      enable_latch = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

// Define the model for each size and flavour
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)

`undef CLOCK_GATE_CELL
