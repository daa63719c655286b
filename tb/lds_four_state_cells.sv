// Kit cell models for four-state simulation

`timescale 1ns/1ps

// Flags shared by the bench and the models, a second top module
// Icarus cannot assign to package variables, so the models reach these by their hierarchical name.
module lds_four_state_flags;
  bit checking = 1'b0;
  int macro_errors = 0;
endmodule

// Clock gate, after the Liberty function of the kit cell
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// SRAM macro, 256 x 32
//
// A write replaces the word. The kit's own model ORs the write data into
// the old word, so a written word would stay unknown in four-state
// simulation. Reads with the chip enable low give X, as in the kit's model,
// so that a design that uses the read data of an idle macro shows it.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  // Report unknown controls: the macro then corrupts every word
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      if (lds_four_state_flags.checking) begin
        lds_four_state_flags.macro_errors++;
        if (lds_four_state_flags.macro_errors <= 20)
          $display("[%0t] FOUR-STATE FAIL: %m: ce_in %b, we_in %b, addr_in %h at a clock edge", $realtime, ce_in,
                   we_in, addr_in);
      end
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
