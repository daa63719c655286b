// Reorder buffer and response register

module lds_reorder_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_enable,
  input  logic         response_stop,
  input  logic         allocate,
  input  logic [7:0]   allocate_mask,
  output logic [3:0]   allocate_tag,
  input  logic         done_valid,
  input  logic [2:0]   done_tag,
  input  logic         return_valid,
  input  logic [2:0]   return_tag,
  input  logic [7:0]   return_grant,
  input  logic [255:0] merge_data,
  output logic         respond,
  output logic         respond_next,
  output logic         rsp_valid,
  output logic [255:0] rsp_data
);

  logic [7:0]   entry_valid;
  logic [7:0]   entry_done;
  logic [7:0]   entry_mask [8];
  logic [31:0]  entry_data [8][8];
  logic [2:0]   head;
  logic [2:0]   head_next;
  logic         head_return;
  logic         rsp_clk;
  logic [7:0]   head_mask;
  logic [255:0] head_data;

  // Answer the head once all its lanes are granted
  assign respond = entry_valid[head] & entry_done[head];

  // Tell the far port one cycle ahead whether the next head will be answered
  assign head_next    = head + {2'b00, respond};
  assign respond_next = entry_valid[head_next] & (entry_done[head_next] | (done_valid & (done_tag == head_next)));

  // Track entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_done   <= '0;
      head         <= '0;
      allocate_tag <= '0;
    end else begin
      if (done_valid) begin
        entry_done[done_tag] <= 1'b1;
      end
      if (allocate) begin
        entry_valid[allocate_tag[2:0]] <= 1'b1;
        entry_done[allocate_tag[2:0]]  <= 1'b0;
        allocate_tag                   <= allocate_tag + 4'd1;
      end
      if (respond) begin
        entry_valid[head] <= 1'b0;
        head              <= head_next;
      end
    end
  end

  // Store entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic       mask_clk;
    logic [7:0] mask_q;

    lds_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (allocate & (allocate_tag[2:0] == 3'(e))),
      .test_enable (test_scan_enable),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= allocate_mask;
    end

    assign entry_mask[e] = mask_q;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic        lane_clk;
      logic [31:0] lane_q;

      lds_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (return_valid & (return_tag == 3'(e)) & return_grant[l]),
        .test_enable (test_scan_enable),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= merge_data[32*l+:32];
      end

      assign entry_data[e][l] = lane_q;
    end
  end

  // Select the head, taking lanes that return now from the merge register
  assign head_return = return_valid & (return_tag == head);

  always_comb begin
    head_mask = entry_mask[head];
    for (int l = 0; l < 8; l++) begin
      if (head_return & return_grant[l]) begin
        head_data[32*l+:32] = merge_data[32*l+:32];
      end else begin
        head_data[32*l+:32] = entry_data[head][l];
      end
    end
  end

  // Response register
  // Give no response from the cycle after the readies fall, because the requests still in flight are
  // discarded. The far ready has counted on a response at the edge at which the readies fall.
  always_ff @(posedge clk) begin
    if (rst | response_stop) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

  lds_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_scan_enable),
    .gated_clk   (rsp_clk)
  );

  // Zero the lanes that return nothing
  always_ff @(posedge rsp_clk) begin
    for (int l = 0; l < 8; l++) begin
      rsp_data[32*l+:32] <= head_data[32*l+:32] & {32{head_mask[l]}};
    end
  end

endmodule
