// Tap cell and SRAM models (the clock gates are those of the scan shift check)

`timescale 1ns/1ps

module TAPCELL_ASAP7_75t_L;
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;
  reg [31:0] memory [0:255];

  // Write, or read the stored word, on an enabled edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
