// Port request queue

module lds_skid_buffer #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_enable,

  input  logic         push,
  input  logic [7:0]   req_lane_valid,
  input  logic [127:0] req_addr,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_be,
  input  logic [15:0]  req_op,

  input  logic         pop,
  output logic         head_valid,
  output logic [423:0] head_request,
  output logic [2:0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [423:0]            entry_data [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  // Offer the oldest entry
  assign head_valid   = entry_valid[read_pointer];
  assign head_request = entry_data[read_pointer];

  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + {2'b00, entry_valid[e]};
    end
  end

  // Track entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 1'b1;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 1'b1;
      end
    end
  end

  // Capture the pins straight into an entry
  // Each entry is an input register, so no logic lies between the pins and the flops.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [423:0] entry_q;

    lds_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(e))),
      .test_enable (test_scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[7:0] <= req_lane_valid;
      for (int l = 0; l < 8; l++) begin
        entry_q[8+14*l+:14] <= req_addr[16*l+2+:14];
      end
      entry_q[375:120] <= req_data;
      entry_q[407:376] <= req_be;
      entry_q[423:408] <= req_op;
    end

    assign entry_data[e] = entry_q;
  end

endmodule
