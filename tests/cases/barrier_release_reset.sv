// Barrier slots, with the near release register cleared by the reset

module lds_barrier (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_enable,
  input  logic        accept_enable,

  input  logic        near_bar_valid,
  output logic        near_bar_ready,
  input  logic [3:0]  near_bar_slot,
  input  logic [5:0]  near_bar_count,
  output logic [15:0] near_bar_release,

  input  logic        far_bar_valid,
  output logic        far_bar_ready,
  input  logic [3:0]  far_bar_slot,
  input  logic [5:0]  far_bar_count,
  output logic [15:0] far_bar_release
);

  logic        near_arrival;
  logic        near_valid;
  logic [3:0]  near_slot;
  logic [5:0]  near_count;
  logic        near_clk;
  logic        far_valid;
  logic [3:0]  far_slot;
  logic [5:0]  far_count;
  logic        far_clk;
  logic [15:0] slot_active;
  logic [5:0]  slot_remaining [16];
  logic [15:0] slot_release;

  // Readies
  always_ff @(posedge clk) begin
    near_bar_ready <= accept_enable;
    far_bar_ready  <= accept_enable;
  end

  // Capture arrivals
  // A far arrival is taken whenever it is presented, since the link rule allows two after ready falls
  // and the slots take an arrival from each unit every cycle.
  assign near_arrival = near_bar_valid & near_bar_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
      far_valid  <= 1'b0;
    end else begin
      near_valid <= near_arrival;
      far_valid  <= far_bar_valid;
    end
  end

  lds_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_arrival),
    .test_enable (test_scan_enable),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_slot  <= near_bar_slot;
    near_count <= near_bar_count;
  end

  lds_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (far_bar_valid),
    .test_enable (test_scan_enable),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_slot  <= far_bar_slot;
    far_count <= far_bar_count;
  end

  // Count down the waves still expected at each slot
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic       near_hit;
    logic       far_hit;
    logic [5:0] hits;
    logic [5:0] start_count;

    assign near_hit     = near_valid & (near_slot == 4'(s));
    assign far_hit      = far_valid & (far_slot == 4'(s));
    assign hits         = {5'd0, near_hit} + {5'd0, far_hit};
    assign start_count  = near_hit ? near_count : far_count;
    assign slot_release[s] = slot_active[s] & (slot_remaining[s] == 6'd0);

    // Start a new round on the first arrival at an idle or releasing slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_active[s] <= 1'b0;
      end else if (~slot_active[s] | slot_release[s]) begin
        slot_active[s] <= near_hit | far_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (~slot_active[s] | slot_release[s]) begin
        slot_remaining[s] <= start_count - hits;
      end else begin
        slot_remaining[s] <= slot_remaining[s] - hits;
      end
    end
  end

  // Drive the far release a cycle early, since the link delays it by one
  always_ff @(posedge clk) begin
    if (rst) begin
      far_bar_release  <= '0;
      near_bar_release <= '0;
    end else begin
      far_bar_release  <= slot_release;
      near_bar_release <= far_bar_release;
    end
  end

endmodule
