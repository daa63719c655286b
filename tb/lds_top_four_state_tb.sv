// Four-state check of the top level

`timescale 1ns/1ps

module lds_top_four_state_tb;

  localparam int NEAR = 0;
  localparam int FAR = 1;
  localparam int ERROR_LIMIT = 20;
  localparam int LIST_SIZE = 64;
  localparam int WORDS = 16384;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ADD = 2'd2;
  localparam logic [1:0] OP_FADD = 2'd3;

  // A word's state in the bench's memory: unknown, known, or known with its value
  localparam int UNKNOWN = 0;
  localparam int KNOWN = 1;
  localparam int TRACKED = 2;

  // Pins
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         test_scan_enable = 1'b0;
  logic [47:0]  test_scan_in = '0;
  logic [47:0]  test_scan_out;
  logic         test_bist_done;
  logic         test_bist_fail;
  logic         near_req_valid = 1'b0;
  logic         near_req_ready;
  logic [7:0]   near_req_lane_valid = '0;
  logic [127:0] near_req_addr = '0;
  logic [255:0] near_req_data = '0;
  logic [31:0]  near_req_be = '0;
  logic [15:0]  near_req_op = '0;
  logic         near_rsp_valid;
  logic [255:0] near_rsp_data;
  logic         near_bar_valid = 1'b0;
  logic         near_bar_ready;
  logic [3:0]   near_bar_slot = '0;
  logic [5:0]   near_bar_count = '0;
  logic [15:0]  near_bar_release;
  logic         far_req_valid = 1'b0;
  logic         far_req_ready;
  logic [7:0]   far_req_lane_valid = '0;
  logic [127:0] far_req_addr = '0;
  logic [255:0] far_req_data = '0;
  logic [31:0]  far_req_be = '0;
  logic [15:0]  far_req_op = '0;
  logic         far_rsp_valid;
  logic [255:0] far_rsp_data;
  logic         far_bar_valid = 1'b0;
  logic         far_bar_ready;
  logic [3:0]   far_bar_slot = '0;
  logic [5:0]   far_bar_count = '0;
  logic [15:0]  far_bar_release;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  lds_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_scan_in        (test_scan_in),
    .test_scan_out       (test_scan_out),
    .test_bist_done      (test_bist_done),
    .test_bist_fail      (test_bist_fail),
    .near_req_valid      (near_req_valid),
    .near_req_ready      (near_req_ready),
    .near_req_lane_valid (near_req_lane_valid),
    .near_req_addr       (near_req_addr),
    .near_req_data       (near_req_data),
    .near_req_be         (near_req_be),
    .near_req_op         (near_req_op),
    .near_rsp_valid      (near_rsp_valid),
    .near_rsp_data       (near_rsp_data),
    .near_bar_valid      (near_bar_valid),
    .near_bar_ready      (near_bar_ready),
    .near_bar_slot       (near_bar_slot),
    .near_bar_count      (near_bar_count),
    .near_bar_release    (near_bar_release),
    .far_req_valid       (far_req_valid),
    .far_req_ready       (far_req_ready),
    .far_req_lane_valid  (far_req_lane_valid),
    .far_req_addr        (far_req_addr),
    .far_req_data        (far_req_data),
    .far_req_be          (far_req_be),
    .far_req_op          (far_req_op),
    .far_rsp_valid       (far_rsp_valid),
    .far_rsp_data        (far_rsp_data),
    .far_bar_valid       (far_bar_valid),
    .far_bar_ready       (far_bar_ready),
    .far_bar_slot        (far_bar_slot),
    .far_bar_count       (far_bar_count),
    .far_bar_release     (far_bar_release),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata)
  );

  // Run clk at 850 MHz, and reg_clk at 100 MHz with an unrelated phase
  always #0.588 clk = ~clk;

  initial begin
    #3.31;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Failure count
  int error_count = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int lanes_compared = 0;
  int lanes_open = 0;

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] FOUR-STATE FAIL: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("FOUR-STATE FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  // Check one output for X or Z
  `define KNOWN(signal) \
    if ((^(signal)) === 1'bx) \
      fail($sformatf("%s is %b", `"signal`", signal));

  // Check the control outputs at every core edge once the core reset has acted, and the readies low during it
  logic core_checking = 1'b0;

  always @(posedge clk) begin
    if (core_checking) begin
      core_edges++;
      if (!rst_n && {near_req_ready, near_bar_ready, far_req_ready, far_bar_ready} !== 4'b0000)
        fail($sformatf("readies %b%b%b%b during core reset", near_req_ready, near_bar_ready, far_req_ready,
                       far_bar_ready));
      `KNOWN(near_req_ready)
      `KNOWN(near_rsp_valid)
      `KNOWN(near_bar_ready)
      `KNOWN(near_bar_release)
      `KNOWN(far_req_ready)
      `KNOWN(far_rsp_valid)
      `KNOWN(far_bar_ready)
      `KNOWN(far_bar_release)
      `KNOWN(test_scan_out)
      `KNOWN(test_bist_done)
      `KNOWN(test_bist_fail)
    end
  end

  // Check the register port at every reg_clk edge once its reset has acted, and reg_ack low during it
  logic reg_checking = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      reg_edges++;
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b during reg_rst_n", reg_ack));
      `KNOWN(reg_ack)
      if (reg_ack === 1'b1)
        `KNOWN(reg_rdata)
    end
  end

  // Bench memory, for the expected responses
  logic [31:0] word_value [WORDS];
  int word_state [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      word_value[w] = '0;
      word_state[w] = UNKNOWN;
    end
  end

  // Request lists of both units, in program order
  logic [7:0]   list_lanes [2][LIST_SIZE];
  logic [127:0] list_addr [2][LIST_SIZE];
  logic [255:0] list_data [2][LIST_SIZE];
  logic [31:0]  list_be [2][LIST_SIZE];
  logic [15:0]  list_op [2][LIST_SIZE];
  logic [255:0] list_expect [2][LIST_SIZE];
  logic [7:0]   list_known [2][LIST_SIZE];
  logic [7:0]   list_compare [2][LIST_SIZE];
  int list_count [2] = '{0, 0};
  int list_sent [2] = '{0, 0};
  int list_answered [2] = '{0, 0};

  // Word address with the swizzle off: row above bank
  function automatic int word_of(input int bank, input int row);
    return row * 32 + bank;
  endfunction

  // Add one lane to the unit's next request, and work out its response
  task automatic add_lane(input int unit, input int lane, input logic [1:0] op, input int word,
                          input logic [31:0] data, input logic [3:0] enables);
    int entry;
    logic [31:0] merged;
    entry = list_count[unit];
    list_lanes[unit][entry][lane] = 1'b1;
    list_addr[unit][entry][16*lane +: 16] = 16'(word * 4);
    list_data[unit][entry][32*lane +: 32] = data;
    list_be[unit][entry][4*lane +: 4] = enables;
    list_op[unit][entry][2*lane +: 2] = op;

    // Loads and atomics return the old word, which must be known once written
    if (op == OP_STORE) begin
      list_expect[unit][entry][32*lane +: 32] = '0;
      list_known[unit][entry][lane] = 1'b1;
      list_compare[unit][entry][lane] = 1'b1;
    end else begin
      list_expect[unit][entry][32*lane +: 32] = word_value[word];
      list_known[unit][entry][lane] = word_state[word] != UNKNOWN;
      list_compare[unit][entry][lane] = word_state[word] == TRACKED;
    end

    // Update the bench memory
    case (op)
      OP_STORE: begin
        merged = word_value[word];
        for (int b = 0; b < 4; b++) begin
          if (enables[b])
            merged[8*b +: 8] = data[8*b +: 8];
        end
        if (enables == 4'hf) begin
          word_state[word] = TRACKED;
        end
        word_value[word] = merged;
      end
      OP_ADD: begin
        word_value[word] = word_value[word] + data;
      end
      OP_FADD: begin
        if (word_state[word] == TRACKED)
          word_state[word] = KNOWN;
      end
      default: begin
      end
    endcase
  endtask

  task automatic new_request(input int unit);
    int entry;
    entry = list_count[unit];
    list_lanes[unit][entry] = '0;
    list_addr[unit][entry] = '0;
    list_data[unit][entry] = '0;
    list_be[unit][entry] = '0;
    list_op[unit][entry] = '0;
    list_expect[unit][entry] = '0;
    list_known[unit][entry] = 8'hff;
    list_compare[unit][entry] = 8'hff;
  endtask

  task automatic end_request(input int unit);
    list_count[unit]++;
  endtask

  // Check a response against the unit's oldest request
  task automatic take_response(input int unit, input logic [255:0] data);
    int entry;
    string name;
    name = unit == NEAR ? "near" : "far";
    entry = list_answered[unit];
    if (entry >= list_sent[unit]) begin
      fail($sformatf("%s response without a request in flight", name));
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lanes_compared += int'(list_compare[unit][entry][lane]);
      lanes_open += int'(!list_known[unit][entry][lane]);
      if (list_known[unit][entry][lane] && (^data[32*lane +: 32]) === 1'bx)
        fail($sformatf("%s_rsp_data lane %0d of request %0d is %h", name, lane, entry, data[32*lane +: 32]));
      else if (list_compare[unit][entry][lane] && data[32*lane +: 32] !== list_expect[unit][entry][32*lane +: 32])
        fail($sformatf("%s_rsp_data lane %0d of request %0d is %h, expected %h", name, lane, entry,
                       data[32*lane +: 32], list_expect[unit][entry][32*lane +: 32]));
    end
    list_answered[unit]++;
  endtask

  // Watch transfers and responses at each core edge
  logic far_ready_now = 1'b0;
  logic far_ready_before = 1'b0;
  logic traffic_on = 1'b0;

  always @(posedge clk) begin
    if (near_req_valid && near_req_ready === 1'b1)
      list_sent[NEAR]++;
    if (far_req_valid)
      list_sent[FAR]++;
    if (near_rsp_valid === 1'b1)
      take_response(NEAR, near_rsp_data);
    if (far_rsp_valid === 1'b1)
      take_response(FAR, far_rsp_data);
    far_ready_before = far_ready_now;
    far_ready_now = far_req_ready === 1'b1;
  end

  // Drive the requests between edges
  // The far unit may present a request only if ready was high at the pins two edges before the one that takes it.
  always @(negedge clk) begin
    near_req_valid = 1'b0;
    if (traffic_on && list_sent[NEAR] < list_count[NEAR]) begin
      near_req_valid = 1'b1;
      near_req_lane_valid = list_lanes[NEAR][list_sent[NEAR]];
      near_req_addr = list_addr[NEAR][list_sent[NEAR]];
      near_req_data = list_data[NEAR][list_sent[NEAR]];
      near_req_be = list_be[NEAR][list_sent[NEAR]];
      near_req_op = list_op[NEAR][list_sent[NEAR]];
    end
    far_req_valid = 1'b0;
    if (traffic_on && far_ready_before && list_sent[FAR] < list_count[FAR]) begin
      far_req_valid = 1'b1;
      far_req_lane_valid = list_lanes[FAR][list_sent[FAR]];
      far_req_addr = list_addr[FAR][list_sent[FAR]];
      far_req_data = list_data[FAR][list_sent[FAR]];
      far_req_be = list_be[FAR][list_sent[FAR]];
      far_req_op = list_op[FAR][list_sent[FAR]];
    end
  end

  // Register access, four-phase on reg_clk
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] read_value);
    int wait_edges;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_edges = 0;
    do begin
      @(posedge reg_clk);
      wait_edges++;
    end while (reg_ack !== 1'b1 && wait_edges < 100);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for register %0d", address));
    read_value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_edges = 0;
    do begin
      @(posedge reg_clk);
      wait_edges++;
    end while (reg_ack !== 1'b0 && wait_edges < 100);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after register %0d", address));
  endtask

  task automatic register_expect(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h", address, value, expected));
  endtask

  task automatic register_write(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  // Wait for every response, with a time-out
  task automatic wait_responses(input string what);
    int edges;
    edges = 0;
    while ((list_answered[NEAR] < list_count[NEAR] || list_answered[FAR] < list_count[FAR]) && edges < 2000) begin
      @(posedge clk);
      edges++;
    end
    if (list_answered[NEAR] < list_count[NEAR] || list_answered[FAR] < list_count[FAR])
      fail($sformatf("%s: %0d of %0d near and %0d of %0d far requests answered", what, list_answered[NEAR],
                     list_count[NEAR], list_answered[FAR], list_count[FAR]));
    repeat (10) @(posedge clk);
  endtask

  // Stores to every bank, then loads, atomics, partial stores and conflicts
  task automatic queue_traffic(input int round);
    for (int unit = 0; unit < 2; unit++) begin
      int row;
      row = 2 * round + unit;

      // Full-word stores to all 32 banks, eight lanes a request
      for (int group = 0; group < 4; group++) begin
        new_request(unit);
        for (int lane = 0; lane < 8; lane++)
          add_lane(unit, lane, OP_STORE, word_of(8 * group + lane, row), 32'h1234_0000 + 32'(256 * unit + 32 * group + lane), 4'hf);
        end_request(unit);
      end

      // Loads of the stored words
      for (int group = 0; group < 4; group++) begin
        new_request(unit);
        for (int lane = 0; lane < 8; lane++)
          add_lane(unit, lane, OP_LOAD, word_of(8 * group + lane, row), '0, '0);
        end_request(unit);
      end

      // Integer and FP32 atomics, partial stores and loads, one request
      new_request(unit);
      add_lane(unit, 0, OP_ADD, word_of(0, row), 32'd5, '0);
      add_lane(unit, 1, OP_FADD, word_of(5, row), 32'h3f80_0000, '0);
      add_lane(unit, 2, OP_STORE, word_of(10, row), 32'haabb_ccdd, 4'b0011);
      add_lane(unit, 3, OP_STORE, word_of(15, row), 32'h0102_0304, 4'b0000);
      add_lane(unit, 4, OP_LOAD, word_of(20, row), '0, '0);
      add_lane(unit, 5, OP_FADD, word_of(26, row), 32'hbf80_0000, '0);
      end_request(unit);

      // Bank conflicts inside one request, and a lane that is not valid
      new_request(unit);
      add_lane(unit, 0, OP_LOAD, word_of(3, row), '0, '0);
      add_lane(unit, 1, OP_LOAD, word_of(3, row + 4), '0, '0);
      add_lane(unit, 2, OP_ADD, word_of(3, row + 8), 32'd1, '0);
      add_lane(unit, 3, OP_STORE, word_of(7, row + 4), 32'hffff_0000, 4'b1100);
      end_request(unit);

      // A request with no valid lane
      new_request(unit);
      end_request(unit);

      // Loads of the results
      new_request(unit);
      add_lane(unit, 0, OP_LOAD, word_of(0, row), '0, '0);
      add_lane(unit, 1, OP_LOAD, word_of(5, row), '0, '0);
      add_lane(unit, 2, OP_LOAD, word_of(10, row), '0, '0);
      add_lane(unit, 3, OP_LOAD, word_of(15, row), '0, '0);
      add_lane(unit, 4, OP_ADD, word_of(26, row), 32'd1, '0);
      end_request(unit);
    end
  endtask

  // Barrier arrivals from both units at one slot, and a near one alone
  task automatic barrier_round();
    int edges;
    @(negedge clk);
    near_bar_valid = 1'b1;
    near_bar_slot = 4'd5;
    near_bar_count = 6'd2;
    @(negedge clk);
    near_bar_valid = 1'b0;
    @(negedge clk);
    far_bar_valid = far_bar_ready === 1'b1;
    far_bar_slot = 4'd5;
    far_bar_count = 6'd2;
    @(negedge clk);
    far_bar_valid = 1'b0;
    near_bar_valid = 1'b1;
    near_bar_slot = 4'd12;
    near_bar_count = 6'd1;
    @(negedge clk);
    near_bar_valid = 1'b0;
    edges = 0;
    while (far_bar_release[5] !== 1'b1 && edges < 20) begin
      @(negedge clk);
      edges++;
    end
    if (far_bar_release[5] !== 1'b1)
      fail("slot 5 is not released");
    repeat (10) @(negedge clk);
  endtask

  // Run
  initial begin
    logic [31:0] value;
    int edges;

    $timeformat(-9, 3, " ns", 0);

    // Hold both resets low with every input known, and check each domain once its reset has acted
    $display("four-state: resets low");
    repeat (4) @(posedge reg_clk);
    reg_checking = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("four-state: reg_rst_n released at %0t", $realtime);
    core_checking = 1'b1;
    lds_four_state_flags.checking = 1'b1;
    $display("four-state: core checked from %0t, during its reset", $realtime);
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: rst_n released at %0t", $realtime);
    repeat (20) @(negedge clk);

    // Registers at their reset values
    $display("four-state: registers");
    register_expect(4'h0, 32'h0000_0000);
    register_expect(4'h1, 32'h0000_00ff);
    register_expect(4'h2, 32'h0000_0000);
    register_expect(4'h3, 32'h0000_0003);
    register_expect(4'h9, 32'h0000_0000);
    register_write(4'h0, 32'h0000_0000);

    // Traffic from both units
    $display("four-state: requests");
    queue_traffic(0);
    traffic_on = 1'b1;
    register_expect(4'h0, 32'h0000_0000);
    wait_responses("first round");
    $display("four-state: %0d near and %0d far requests answered", list_answered[NEAR], list_answered[FAR]);

    // Barrier
    $display("four-state: barrier");
    barrier_round();

    // BIST on partition 0, then traffic again
    $display("four-state: BIST on partition 0");
    register_write(4'h1, 32'h0000_0101);
    edges = 0;
    do begin
      register_access(1'b0, 4'h2, '0, value);
      edges++;
    end while (value[1] !== 1'b1 && edges < 100);
    if (value[2:0] !== 3'b010 || test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      fail($sformatf("BIST ends with status %h, test_bist_done %b, test_bist_fail %b", value, test_bist_done,
                     test_bist_fail));
    for (int w = 0; w < WORDS; w++) begin
      if (w % 32 < 4)
        word_state[w] = UNKNOWN;
    end
    $display("four-state: requests after BIST");
    queue_traffic(1);
    wait_responses("second round");
    register_expect(4'h3, 32'h0000_0003);

    $display("four-state: %0d core edges and %0d reg_clk edges checked, %0d near and %0d far responses", core_edges,
             reg_edges, list_answered[NEAR], list_answered[FAR]);
    $display("four-state: %0d response lanes compared, %0d loads of unwritten words free to be unknown", lanes_compared,
             lanes_open);
    error_count += lds_four_state_flags.macro_errors;
    if (error_count == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #40us;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
