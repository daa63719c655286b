// Unit port section

module lds_port #(
  parameter bit FAR = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_enable,
  input  logic         accept_enable,
  input  logic         swizzle,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_lane_valid,
  input  logic [127:0] req_addr,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_be,
  input  logic [15:0]  req_op,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,

  output logic [7:0]   offer_valid,
  output logic [111:0] offer_addr,
  output logic [255:0] offer_data,
  output logic [31:0]  offer_be,
  output logic [15:0]  offer_op,
  output logic [3:0]   offer_tag,
  input  logic [7:0]   grant,
  input  logic [255:0] merge_data,

  output logic         idle
);

  // Request layout: lane valid, word addresses, data, byte enables, opcodes
  localparam int REQUEST_BITS = 424;

  logic [REQUEST_BITS-1:0] pin_request;
  logic [REQUEST_BITS-1:0] input_request;
  logic [REQUEST_BITS-1:0] decoded_request;
  logic [REQUEST_BITS-1:0] hold_request;
  logic [REQUEST_BITS-1:0] new_request;
  logic                    incoming_valid;
  logic [REQUEST_BITS-1:0] incoming_request;
  logic [1:0]              skid_count;
  logic                    input_valid;
  logic                    input_clk;
  logic                    hold_valid;
  logic                    hold_load;
  logic                    hold_clk;
  logic                    input_stays;
  logic                    input_offered;
  logic                    take_new;
  logic [7:0]              allocate_mask;
  logic [3:0]              allocate_tag;
  logic                    rob_room;
  logic                    rob_empty;
  logic [415:0]            offer_payload;
  logic                    return_valid;
  logic [2:0]              return_tag;
  logic [7:0]              return_grant;
  logic                    return_done;
  logic [2:0]              queue_count;
  logic [2:0]              link_count;
  logic [2:0]              ready_limit;
  logic                    ready_next;

  // Pack the pins, dropping the byte offsets
  always_comb begin
    pin_request[7:0] = req_lane_valid;
    for (int l = 0; l < 8; l++) begin
      pin_request[8+14*l+:14] = req_addr[16*l+2+:14];
    end
    pin_request[375:120] = req_data;
    pin_request[407:376] = req_be;
    pin_request[423:408] = req_op;
  end

  // Feed the input register from the pins or the far skid buffer
  if (FAR) begin : g_far
    logic ready_delay_1;
    logic ready_delay_2;

    lds_skid_buffer #(
      .WIDTH (REQUEST_BITS)
    ) u_skid_buffer (
      .clk              (clk),
      .rst              (rst),
      .test_scan_enable (test_scan_enable),
      .in_valid         (req_valid),
      .in_data          (pin_request),
      .out_stall        (input_stays),
      .out_valid        (incoming_valid),
      .out_data         (incoming_request),
      .count            (skid_count)
    );

    // Count the arrivals still in the link
    always_ff @(posedge clk) begin
      ready_delay_1 <= req_ready;
      ready_delay_2 <= ready_delay_1;
    end

    assign link_count  = {2'b00, ready_delay_1} + {2'b00, ready_delay_2};
    assign ready_limit = 3'd3;
  end else begin : g_near
    assign incoming_valid   = req_valid & req_ready;
    assign incoming_request = pin_request;
    assign skid_count       = 2'd0;
    assign link_count       = 3'd0;
    assign ready_limit      = 3'd1;
  end

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_stays | incoming_valid;
    end
  end

  lds_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (incoming_valid),
    .test_enable (test_scan_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_request <= incoming_request;
  end

  // Decode banks with the swizzle
  always_comb begin
    decoded_request = input_request;
    for (int l = 0; l < 8; l++) begin
      decoded_request[8+14*l+:5] = input_request[8+14*l+:5] ^ (input_request[13+14*l+:5] & {5{swizzle}});
    end
  end

  // Hold a request that the offer register cannot take
  assign input_offered = take_new & ~hold_valid;
  assign input_stays   = input_valid & hold_valid & ~take_new;
  assign hold_load     = input_valid & ~input_offered & ~input_stays;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~take_new) | hold_load;
    end
  end

  lds_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_request <= decoded_request;
  end

  // Offer the held request first
  assign new_request = hold_valid ? hold_request : decoded_request;

  lds_offer_loop u_offer_loop (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .new_valid        (hold_valid | input_valid),
    .new_request      (new_request),
    .new_tag          (allocate_tag),
    .rob_room         (rob_room),
    .grant            (grant),
    .take_new         (take_new),
    .offer_valid      (offer_valid),
    .offer_payload    (offer_payload),
    .offer_tag        (offer_tag),
    .return_valid     (return_valid),
    .return_tag       (return_tag),
    .return_grant     (return_grant),
    .return_done      (return_done)
  );

  assign offer_addr = offer_payload[111:0];
  assign offer_data = offer_payload[367:112];
  assign offer_be   = offer_payload[399:368];
  assign offer_op   = offer_payload[415:400];

  // Mark the lanes that return data, since a store returns zero
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      allocate_mask[l] = new_request[l] & (new_request[408+2*l+:2] != 2'd1);
    end
  end

  lds_reorder_buffer u_reorder_buffer (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .allocate         (take_new),
    .allocate_mask    (allocate_mask),
    .allocate_tag     (allocate_tag),
    .room             (rob_room),
    .return_valid     (return_valid),
    .return_tag       (return_tag),
    .return_grant     (return_grant),
    .return_done      (return_done),
    .merge_data       (merge_data),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .empty            (rob_empty)
  );

  // Raise ready only if every request that can still arrive fits
  // Count as if nothing leaves after the coming edge, because later departures are not known yet.
  assign queue_count = {1'b0, skid_count} + {2'b00, input_valid} + {2'b00, hold_valid} + {2'b00, req_ready} + link_count;
  assign ready_next  = accept_enable & (queue_count <= ready_limit + {2'b00, take_new});

  always_ff @(posedge clk) begin
    req_ready <= ready_next;
  end

  assign idle = ~input_valid & ~hold_valid & (skid_count == 2'd0) & rob_empty;

endmodule
