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
  logic [4:0][255:0] near_chain;
  logic [4:0][255:0] far_chain;

  // OR the partitions' grants
  // A lane is granted by one partition at most, and the others return zero for it.
  always_comb begin
    grant_sum = '0;
    for (int p = 0; p < 8; p++) begin
      grant_sum = grant_sum | partition_grant[p];
    end
  end

  // OR the partitions' data column by column along the spine
  // Column c holds partitions c (north) and c + 4 (south), west to east. Near
  // lanes run west from the east column and far lanes east from the west one,
  // so that one 256-bit sum crosses each gap between columns each way.
  assign near_chain[4] = '0;
  assign far_chain[0]  = '0;
  for (genvar c = 0; c < 4; c++) begin : g_column
    lds_return_column #(
      .NEAR_END (c == 3),
      .FAR_END  (c == 0)
    ) u_column (
      .north_rdata (partition_rdata[c]),
      .south_rdata (partition_rdata[c+4]),
      .near_in     (near_chain[c+1]),
      .far_in      (far_chain[c]),
      .near_out    (near_chain[c]),
      .far_out     (far_chain[c+1])
    );
  end
  assign rdata_sum = {far_chain[4], near_chain[0]};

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
