// Return merge

module lds_return_merge (
  input  logic              clk,
  input  logic              test_scan_enable,
  input  logic [7:0][15:0]  partition_grant,
  input  logic [7:0][511:0] partition_rdata,
  output logic [7:0]        near_grant,
  output logic [7:0]        far_grant,
  output logic [255:0]      near_data,
  output logic [255:0]      far_data
);

  logic [15:0]  grant_sum;
  logic [511:0] rdata_sum;
  logic [15:0]  grant_q;
  logic [511:0] merge_q;

  // OR the partitions' returns
  // A lane is granted by one partition at most, and the others return zero for it.
  always_comb begin
    grant_sum = '0;
    rdata_sum = '0;
    for (int p = 0; p < 8; p++) begin
      grant_sum = grant_sum | partition_grant[p];
      rdata_sum = rdata_sum | partition_rdata[p];
    end
  end

  // Top grant register
  always_ff @(posedge clk) begin
    grant_q <= grant_sum;
  end

  // Merge register, loaded per granted lane
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_q;

    lds_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (grant_q[l]),
      .test_enable (test_scan_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= rdata_sum[32*l+:32];
    end

    assign merge_q[32*l+:32] = lane_q;
  end

  // Near lanes to the west end, far lanes to the east end
  assign near_grant = grant_q[7:0];
  assign far_grant  = grant_q[15:8];
  assign near_data  = merge_q[255:0];
  assign far_data   = merge_q[511:256];

endmodule
