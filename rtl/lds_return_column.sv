// Return column merge

module lds_return_column #(
  parameter bit NEAR_END = 1'b0,
  parameter bit FAR_END  = 1'b0
) (
  input  logic [511:0] north_rdata,
  input  logic [511:0] south_rdata,
  input  logic [255:0] near_in,
  input  logic [255:0] far_in,
  output logic [255:0] near_out,
  output logic [255:0] far_out
);

  // OR the column's two partitions into each chain
  // The column at the far end of each chain starts it, with no carry to take in.
  if (NEAR_END) begin : g_near_start
    assign near_out = north_rdata[255:0] | south_rdata[255:0];
  end else begin : g_near_pass
    assign near_out = near_in | north_rdata[255:0] | south_rdata[255:0];
  end

  if (FAR_END) begin : g_far_start
    assign far_out = north_rdata[511:256] | south_rdata[511:256];
  end else begin : g_far_pass
    assign far_out = far_in | north_rdata[511:256] | south_rdata[511:256];
  end

endmodule
