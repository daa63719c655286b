// Unit port section

module lds_port #(
  parameter bit FAR = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_enable,
  input  logic         accept_enable,
  input  logic         halt,
  input  logic         response_stop,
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

  // Queue depth: the near port takes one request a cycle against a registered ready, and the far
  // port must also hold the two requests that can still arrive through the link after ready falls
  localparam int QUEUE_DEPTH = FAR ? 4 : 2;

  logic                    accept;
  logic                    queue_valid;
  logic [REQUEST_BITS-1:0] queue_request;
  logic [2:0]              queue_count;
  logic [REQUEST_BITS-1:0] new_request;
  logic                    take_new;
  logic [7:0]              allocate_mask;
  logic [3:0]              allocate_tag;
  logic [415:0]            offer_payload;
  logic                    done_valid;
  logic [2:0]              done_tag;
  logic                    return_valid;
  logic [2:0]              return_tag;
  logic [7:0]              return_grant;
  logic                    respond;
  logic                    respond_next;
  logic [3:0]              in_flight;
  logic [3:0]              in_flight_next;
  logic [2:0]              queue_next;
  logic [1:0]              link_pending;
  logic [3:0]              unit_limit;
  logic                    ready_next;

  // Accept every far request presented, since the link rule already followed the ready
  if (FAR) begin : g_far
    assign accept = req_valid;
  end else begin : g_near
    assign accept = req_valid & req_ready;
  end

  // Input registers and skid entries
  lds_skid_buffer #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .push             (accept),
    .req_lane_valid   (req_lane_valid),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_be           (req_be),
    .req_op           (req_op),
    .pop              (take_new),
    .head_valid       (queue_valid),
    .head_request     (queue_request),
    .count            (queue_count)
  );

  // Decode banks with the swizzle
  always_comb begin
    new_request = queue_request;
    for (int l = 0; l < 8; l++) begin
      new_request[8+14*l+:5] = queue_request[8+14*l+:5] ^ (queue_request[13+14*l+:5] & {5{swizzle}});
    end
  end

  lds_offer_loop u_offer_loop (
    .clk              (clk),
    .rst              (rst),
    .test_scan_enable (test_scan_enable),
    .halt             (halt),
    .new_valid        (queue_valid),
    .new_request      (new_request),
    .new_tag          (allocate_tag),
    .grant            (grant),
    .take_new         (take_new),
    .offer_valid      (offer_valid),
    .offer_payload    (offer_payload),
    .offer_tag        (offer_tag),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .return_valid     (return_valid),
    .return_tag       (return_tag),
    .return_grant     (return_grant)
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
    .response_stop    (response_stop),
    .allocate         (take_new),
    .allocate_mask    (allocate_mask),
    .allocate_tag     (allocate_tag),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .return_valid     (return_valid),
    .return_tag       (return_tag),
    .return_grant     (return_grant),
    .merge_data       (merge_data),
    .respond          (respond),
    .respond_next     (respond_next),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data)
  );

  // Count requests from acceptance to response
  // The count covers the queue and the reorder buffer, so the reorder buffer always has room.
  assign in_flight_next = in_flight + {3'd0, accept} - {3'd0, respond};
  assign queue_next     = queue_count + {2'b00, accept} - {2'b00, take_new};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Raise ready only if every request that the unit can still present fits
  // A far ready reaches the pins as a request two cycles later, so the two readies before it are
  // counted as requests still in the link. The far count of requests in flight is taken after the
  // response that the reorder buffer will give at the next edge, which keeps the far port at one
  // request a cycle with 8 in flight.
  if (FAR) begin : g_far_ready
    logic ready_previous;

    always_ff @(posedge clk) begin
      ready_previous <= req_ready;
    end

    assign link_pending = {1'b0, req_ready} + {1'b0, ready_previous};
    assign unit_limit   = 4'd7 + {3'd0, respond_next};
  end else begin : g_near_ready
    assign link_pending = 2'd0;
    assign unit_limit   = 4'd7;
  end

  assign ready_next = accept_enable & ({1'b0, queue_next} + {2'b00, link_pending} < 4'(QUEUE_DEPTH)) &
                      (in_flight_next + {2'b00, link_pending} <= unit_limit);

  always_ff @(posedge clk) begin
    req_ready <= ready_next;
  end

  assign idle = (in_flight == 4'd0);

endmodule
