// Clock gate checks

`timescale 1ns/1ps

// Cycles checked, by rule
package lds_gate_check_pkg;

  int closed_cycles [string];
  int open_cycles [string];
  int failures [string];

  function automatic void count(string rule, bit closed, bit failed);
    if (!closed_cycles.exists(rule)) begin
      closed_cycles[rule] = 0;
      open_cycles[rule] = 0;
      failures[rule] = 0;
    end
    if (closed)
      closed_cycles[rule]++;
    else
      open_cycles[rule]++;
    if (failed)
      failures[rule]++;
  endfunction

endpackage

// One gated clock against the cycles in which its rule keeps it closed. The
// rule is taken while the clock is low, as the gate's latch takes its
// enable, and the gated clock must not rise at the next edge.
module lds_gate_rule #(
  parameter string RULE = "gate"
) (
  input logic clk,
  input logic gated_clk,
  input logic closed,
  input logic armed
);

  logic closed_low;
  logic closed_at_edge;
  logic pulsed;
  logic settled;
  int reported;

  initial begin
    closed_low = 1'b0;
    closed_at_edge = 1'b0;
    pulsed = 1'b0;
    settled = 1'b0;
    reported = 0;
  end

  always @(closed or clk) begin
    if (!clk)
      closed_low = closed;
  end

  always @(posedge clk)
    closed_at_edge = closed_low;

  always @(posedge gated_clk)
    pulsed = 1'b1;

  // Judge each edge once the clock has fallen again, from the second edge on, since the gate's latch
  // holds no value before the clock's first low phase
  always @(negedge clk) begin
    if (armed && settled) begin
      lds_gate_check_pkg::count(RULE, closed_at_edge, closed_at_edge && pulsed);
      if (closed_at_edge && pulsed && reported < 3) begin
        reported++;
        $display("CLOCK GATE FAIL: %m (%s) opened at %0.3f ns in a cycle in which it must be closed", RULE, $realtime);
      end
    end
    pulsed = 1'b0;
    settled = 1'b1;
  end

endmodule

// Every gate opens only with its enable or its test enable
module lds_gate_enable_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  lds_gate_rule #(
    .RULE ("gate enable")
  ) u_rule (
    .clk       (clk),
    .gated_clk (gated_clk),
    .closed    (~enable & ~test_enable),
    .armed     (1'b1)
  );

endmodule

bind lds_clock_gate lds_gate_enable_check u_enable_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// Partition input register of each lane: closed while the lane is not offered
module lds_partition_gate_check (
  input logic        clk,
  input logic        test_scan_enable,
  input logic [15:0] offer_valid,
  input logic [15:0] lane_clock
);

  for (genvar i = 0; i < 16; i++) begin : g_lane
    lds_gate_rule #(
      .RULE ("partition lane")
    ) u_rule (
      .clk       (clk),
      .gated_clk (lane_clock[i]),
      .closed    (~offer_valid[i] & ~test_scan_enable),
      .armed     (1'b1)
    );
  end

endmodule

bind lds_partition lds_partition_gate_check u_gate_check (
  .clk              (clk),
  .test_scan_enable (test_scan_enable),
  .offer_valid      (offer_valid),
  .lane_clock       ({g_lane[15].lane_clock, g_lane[14].lane_clock, g_lane[13].lane_clock, g_lane[12].lane_clock,
                      g_lane[11].lane_clock, g_lane[10].lane_clock, g_lane[9].lane_clock, g_lane[8].lane_clock,
                      g_lane[7].lane_clock, g_lane[6].lane_clock, g_lane[5].lane_clock, g_lane[4].lane_clock,
                      g_lane[3].lane_clock, g_lane[2].lane_clock, g_lane[1].lane_clock, g_lane[0].lane_clock})
);

// Bank operand and write buffer entries: closed in a cycle without a lane at
// the bank, except that stage 2 fills its entry
module lds_bank_gate_check (
  input logic        clk,
  input logic        test_scan_enable,
  input logic [15:0] lane_here,
  input logic [2:0]  entry_valid,
  input logic        stage2_valid,
  input logic [2:0]  stage2_slot,
  input logic        operand_clock,
  input logic [2:0]  entry_clock
);

  logic [2:0] free_entry;

  // The entry that the next allocation takes: the first one not in use
  assign free_entry = ~entry_valid[0] ? 3'b001 : ~entry_valid[1] ? 3'b010 : ~entry_valid[2] ? 3'b100 : 3'b000;

  lds_gate_rule #(
    .RULE ("bank operand")
  ) u_operand_rule (
    .clk       (clk),
    .gated_clk (operand_clock),
    .closed    (~(|lane_here) & ~test_scan_enable),
    .armed     (1'b1)
  );

  for (genvar k = 0; k < 3; k++) begin : g_entry
    lds_gate_rule #(
      .RULE ("bank entry")
    ) u_rule (
      .clk       (clk),
      .gated_clk (entry_clock[k]),
      .closed    (~(stage2_valid & stage2_slot[k]) & ~(free_entry[k] & (|lane_here)) & ~test_scan_enable),
      .armed     (1'b1)
    );
  end

endmodule

bind lds_bank lds_bank_gate_check u_gate_check (
  .clk              (clk),
  .test_scan_enable (test_scan_enable),
  .lane_here        (lane_here),
  .entry_valid      (entry_valid),
  .stage2_valid     (stage2_valid),
  .stage2_slot      (stage2_slot),
  .operand_clock    (operand_clock),
  .entry_clock      ({g_entry[2].entry_clock, g_entry[1].entry_clock, g_entry[0].entry_clock})
);

// Return register of each lane: open only in reset, in the cycle that loads
// a granted load or atomic lane's word, and in the cycle after, which clears
// it. The bank grants are followed here from the lane return's inputs.
module lds_lane_return_gate_check (
  input logic        clk,
  input logic        rst,
  input logic        test_scan_enable,
  input logic [15:0] bank_grant [4],
  input logic [15:0] lane_returns,
  input logic [15:0] lane_clock
);

  logic [15:0] granted;
  logic [15:0] loading;
  logic [15:0] clearing;
  logic        armed;

  initial
    armed = 1'b0;

  assign granted = (bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3]) & lane_returns;

  // Follow each lane from its grant to its load and its clear, from the first reset on
  always @(posedge clk) begin
    if (rst) begin
      loading <= '0;
      clearing <= '0;
      armed <= 1'b1;
    end else begin
      loading <= granted;
      clearing <= loading;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_lane
    lds_gate_rule #(
      .RULE ("lane return")
    ) u_rule (
      .clk       (clk),
      .gated_clk (lane_clock[i]),
      .closed    (~rst & ~loading[i] & ~clearing[i] & ~test_scan_enable),
      .armed     (armed)
    );
  end

endmodule

bind lds_lane_return lds_lane_return_gate_check u_gate_check (
  .clk              (clk),
  .rst              (rst),
  .test_scan_enable (test_scan_enable),
  .bank_grant       (bank_grant),
  .lane_returns     (lane_returns),
  .lane_clock       ({g_lane[15].lane_clock, g_lane[14].lane_clock, g_lane[13].lane_clock, g_lane[12].lane_clock,
                      g_lane[11].lane_clock, g_lane[10].lane_clock, g_lane[9].lane_clock, g_lane[8].lane_clock,
                      g_lane[7].lane_clock, g_lane[6].lane_clock, g_lane[5].lane_clock, g_lane[4].lane_clock,
                      g_lane[3].lane_clock, g_lane[2].lane_clock, g_lane[1].lane_clock, g_lane[0].lane_clock})
);

// Report the cycles checked by each rule at the end of a run
module lds_gate_check_report;

  final begin
    foreach (lds_gate_check_pkg::closed_cycles[rule])
      $display("CLOCK GATES %s: %0d closed, %0d open, %0d failed", rule, lds_gate_check_pkg::closed_cycles[rule],
               lds_gate_check_pkg::open_cycles[rule], lds_gate_check_pkg::failures[rule]);
  end

endmodule

bind lds_top lds_gate_check_report u_gate_check_report ();
