// Offer register and retry storage

module lds_offer_loop (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_enable,
  input  logic         halt,
  input  logic         new_valid,
  input  logic [423:0] new_request,
  input  logic [3:0]   new_tag,
  input  logic [7:0]   grant,
  output logic         take_new,
  output logic [7:0]   offer_valid,
  output logic [415:0] offer_payload,
  output logic [3:0]   offer_tag,
  output logic         done_valid,
  output logic [2:0]   done_tag,
  output logic         return_valid,
  output logic [2:0]   return_tag,
  output logic [7:0]   return_grant
);

  localparam int SLOT_BITS = 428;

  logic                 offer_active;
  logic                 offer_load;
  logic                 offer_clk;
  logic [2:0]           slot_select;
  logic [2:0]           slot_active;
  logic [SLOT_BITS-1:0] slot_data [3];
  logic [SLOT_BITS-1:0] oldest;
  logic                 oldest_active;
  logic [7:0]           losers;
  logic                 reoffer;

  // Read the offer made 4 cycles ago
  // The offer register holds the newest of the last 4 offers, so 3 slots hold the rest.
  always_comb begin
    oldest        = '0;
    oldest_active = 1'b0;
    for (int s = 0; s < 3; s++) begin
      oldest        = oldest | (slot_data[s] & {SLOT_BITS{slot_select[s]}});
      oldest_active = oldest_active | (slot_active[s] & slot_select[s]);
    end
  end

  // Re-offer its losers ahead of a new request
  assign losers     = {8{oldest_active}} & oldest[11:4] & ~grant;
  assign reoffer    = |losers;
  assign take_new   = ~reoffer & new_valid & ~halt;
  assign offer_load = reoffer | take_new;

  // Report a request whose last lanes were granted
  assign done_valid = oldest_active & ~reoffer;
  assign done_tag   = oldest[2:0];

  // Offer register
  // Stop offering as soon as a core reset is requested, so the partitions drain before their own reset.
  always_ff @(posedge clk) begin
    if (rst | halt) begin
      offer_active <= 1'b0;
      offer_valid  <= '0;
    end else begin
      offer_active <= offer_load;
      offer_valid  <= losers | ({8{take_new}} & new_request[7:0]);
    end
  end

  lds_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (test_scan_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_tag     <= reoffer ? oldest[3:0] : new_tag;
    offer_payload <= reoffer ? oldest[427:12] : new_request[423:8];
  end

  // Rotate the retry slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_select <= 3'b001;
      slot_active <= '0;
    end else begin
      slot_select <= {slot_select[1:0], slot_select[2]};
      for (int s = 0; s < 3; s++) begin
        if (slot_select[s]) begin
          slot_active[s] <= offer_active;
        end
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_q;

    lds_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_select[s] & offer_active),
      .test_enable (test_scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {offer_payload, offer_valid, offer_tag};
    end

    assign slot_data[s] = slot_q;
  end

  // Register the return of the old offer beside the merged data
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= oldest_active;
    end
  end

  always_ff @(posedge clk) begin
    return_tag   <= oldest[2:0];
    return_grant <= grant;
  end

endmodule
