// Far link skid buffer

module lds_skid_buffer #(
  parameter int WIDTH = 424
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_scan_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_stall,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       count
);

  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_data [2];
  logic             read_pointer;
  logic             write_pointer;
  logic             empty;
  logic             push;
  logic             pop;

  // Bypass the entries when empty
  assign empty     = ~|entry_valid;
  assign out_valid = ~out_stall & (~empty | in_valid);
  assign out_data  = empty ? in_data : entry_data[read_pointer];
  assign count     = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  // Hold arrivals that cannot pass
  assign push = in_valid & (~empty | out_stall);
  assign pop  = ~empty & ~out_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= ~read_pointer;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= ~write_pointer;
      end
    end
  end

  // Store entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    lds_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(e))),
      .test_enable (test_scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry_data[e] = entry_q;
  end

endmodule
