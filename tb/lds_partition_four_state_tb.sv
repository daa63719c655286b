// Four-state check of the partition

`timescale 1ns/1ps

module lds_partition_four_state_tb;

  localparam int ERROR_LIMIT = 20;
  localparam int LIST_SIZE = 32;
  localparam int ROWS = 512;
  localparam logic [2:0] PART_ID = 3'd5;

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
  logic         rst = 1'b1;
  logic [15:0]  offer_valid = '0;
  logic [223:0] offer_addr = '0;
  logic [511:0] offer_data = '0;
  logic [63:0]  offer_be = '0;
  logic [31:0]  offer_op = '0;
  logic [7:0]   offer_tag = '0;
  logic         priority_fixed = 1'b0;
  logic         priority_far = 1'b0;
  logic [15:0]  grant;
  logic [511:0] rdata;
  logic         idle;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         test_mode = 1'b0;
  logic         test_scan_enable = 1'b0;
  logic [3:0]   test_scan_in = '0;
  logic [3:0]   test_scan_out;

  lds_partition dut (
    .clk              (clk),
    .rst              (rst),
    .part_id          (PART_ID),
    .offer_valid      (offer_valid),
    .offer_addr       (offer_addr),
    .offer_data       (offer_data),
    .offer_be         (offer_be),
    .offer_op         (offer_op),
    .offer_tag        (offer_tag),
    .priority_fixed   (priority_fixed),
    .priority_far     (priority_far),
    .grant            (grant),
    .rdata            (rdata),
    .idle             (idle),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out)
  );

  // Core clock at 850 MHz
  always #0.588 clk = ~clk;

  // Failure count
  int error_count = 0;
  int edges_checked = 0;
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

  // Bench memory of this partition's words, by bank and row
  logic [31:0] word_value [4][ROWS];
  int word_state [4][ROWS];

  task automatic forget_memory();
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        word_value[b][r] = '0;
        word_state[b][r] = UNKNOWN;
      end
    end
  endtask

  initial
    forget_memory();

  // Request lists of both units, in program order; lanes 0 to 7 of a request are the unit's
  logic [7:0]   list_lanes [2][LIST_SIZE];
  logic [1:0]   list_op [2][LIST_SIZE][8];
  logic [1:0]   list_bank [2][LIST_SIZE][8];
  logic [8:0]   list_row [2][LIST_SIZE][8];
  logic [31:0]  list_data [2][LIST_SIZE][8];
  logic [3:0]   list_be [2][LIST_SIZE][8];
  logic [31:0]  list_expect [2][LIST_SIZE][8];
  logic [7:0]   list_known [2][LIST_SIZE];
  logic [7:0]   list_compare [2][LIST_SIZE];
  int list_count [2] = '{0, 0};

  // Add one lane to the unit's next request, and work out its returned word
  task automatic add_lane(input int unit, input int lane, input logic [1:0] op, input int bank, input int row,
                          input logic [31:0] data, input logic [3:0] enables);
    int entry;
    logic [31:0] merged;
    entry = list_count[unit];
    list_lanes[unit][entry][lane] = 1'b1;
    list_op[unit][entry][lane] = op;
    list_bank[unit][entry][lane] = 2'(bank);
    list_row[unit][entry][lane] = 9'(row);
    list_data[unit][entry][lane] = data;
    list_be[unit][entry][lane] = enables;

    // Stores return zero on rdata; loads and atomics the old word
    if (op == OP_STORE) begin
      list_expect[unit][entry][lane] = '0;
      list_known[unit][entry][lane] = 1'b1;
      list_compare[unit][entry][lane] = 1'b1;
    end else begin
      list_expect[unit][entry][lane] = word_value[bank][row];
      list_known[unit][entry][lane] = word_state[bank][row] != UNKNOWN;
      list_compare[unit][entry][lane] = word_state[bank][row] == TRACKED;
    end

    // Update the bench memory
    case (op)
      OP_STORE: begin
        merged = word_value[bank][row];
        for (int b = 0; b < 4; b++) begin
          if (enables[b])
            merged[8*b +: 8] = data[8*b +: 8];
        end
        if (enables == 4'hf)
          word_state[bank][row] = TRACKED;
        word_value[bank][row] = merged;
      end
      OP_ADD: begin
        word_value[bank][row] = word_value[bank][row] + data;
      end
      OP_FADD: begin
        if (word_state[bank][row] == TRACKED)
          word_state[bank][row] = KNOWN;
      end
      default: begin
      end
    endcase
  endtask

  task automatic new_request(input int unit);
    list_lanes[unit][list_count[unit]] = '0;
    list_known[unit][list_count[unit]] = 8'hff;
    list_compare[unit][list_count[unit]] = 8'hff;
  endtask

  task automatic end_request(input int unit);
    list_count[unit]++;
  endtask

  // Offer state of each unit: request in progress, lanes not yet granted, and the edge of the next offer
  int current [2] = '{0, 0};
  logic [7:0] pending [2] = '{8'h00, 8'h00};
  int offer_edge [2] = '{-10, -10};
  int next_offer [2] = '{0, 0};
  logic [3:0] unit_tag [2] = '{4'd0, 4'd0};
  logic traffic_on = 1'b0;

  // Returns due on rdata: the edge that samples them, and the word
  int return_edge [16];
  logic [31:0] return_word [16];
  logic return_known [16];
  logic return_compare [16];

  initial begin
    for (int i = 0; i < 16; i++)
      return_edge[i] = -1;
  end

  // Check the outputs, take grants and returns at every edge after the reset ends
  logic checking = 1'b0;
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (checking) begin
      edges_checked++;
      `KNOWN(grant)
      `KNOWN(idle)
      `KNOWN(bist_busy)
      `KNOWN(bist_done)
      `KNOWN(bist_fail)
      `KNOWN(test_scan_out)

      // rdata is zero except in the cycle after a load or atomic lane is granted
      for (int i = 0; i < 16; i++) begin
        logic [31:0] word;
        word = rdata[32*i +: 32];
        if (return_edge[i] == edge_count) begin
          lanes_compared += int'(return_compare[i]);
          lanes_open += int'(!return_known[i]);
          if (return_known[i] && (^word) === 1'bx)
            fail($sformatf("rdata lane %0d is %h", i, word));
          else if (return_compare[i] && word !== return_word[i])
            fail($sformatf("rdata lane %0d is %h, expected %h", i, word, return_word[i]));
        end else if (word !== '0) begin
          fail($sformatf("rdata lane %0d is %h with no return due", i, word));
        end
      end

      // Grants for the offers sampled two edges before
      for (int unit = 0; unit < 2; unit++) begin
        logic [7:0] granted;
        granted = grant[8*unit +: 8];
        if (offer_edge[unit] == edge_count - 2) begin
          if ((granted & ~pending[unit]) !== '0)
            fail($sformatf("grant %h for lanes not offered by unit %0d", grant, unit));
          for (int lane = 0; lane < 8; lane++) begin
            if (granted[lane] === 1'b1 && pending[unit][lane]) begin
              return_edge[8*unit + lane] = list_op[unit][current[unit]][lane] == OP_STORE ? -1 : edge_count + 1;
              return_word[8*unit + lane] = list_expect[unit][current[unit]][lane];
              return_known[8*unit + lane] = list_known[unit][current[unit]][lane];
              return_compare[8*unit + lane] = list_compare[unit][current[unit]][lane];
            end
          end
          pending[unit] = pending[unit] & ~granted;
          next_offer[unit] = edge_count + 2;
          if (pending[unit] == '0) begin
            current[unit]++;
            unit_tag[unit]++;
          end
        end else if (grant[8*unit +: 8] !== '0) begin
          fail($sformatf("grant %h with no offer of unit %0d due", grant, unit));
        end
      end
    end
  end

  // Offer between edges: losers exactly 4 cycles after their offer, else the next request
  always @(negedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      offer_valid[8*unit +: 8] = '0;
      if (traffic_on && edge_count + 1 == next_offer[unit] && current[unit] < list_count[unit]) begin
        if (pending[unit] == '0)
          pending[unit] = list_lanes[unit][current[unit]];
        offer_edge[unit] = edge_count + 1;
        offer_tag[4*unit +: 4] = unit_tag[unit];
        for (int lane = 0; lane < 8; lane++) begin
          int i;
          i = 8 * unit + lane;
          offer_valid[i] = pending[unit][lane];
          offer_addr[14*i +: 14] = {list_row[unit][current[unit]][lane], PART_ID, list_bank[unit][current[unit]][lane]};
          offer_data[32*i +: 32] = list_data[unit][current[unit]][lane];
          offer_be[4*i +: 4] = list_be[unit][current[unit]][lane];
          offer_op[2*i +: 2] = list_op[unit][current[unit]][lane];
        end

        // A request with no lane is never offered
        if (pending[unit] == '0) begin
          current[unit]++;
          next_offer[unit] = edge_count + 2;
        end
      end
    end
  end

  // Stores, loads, atomics, partial stores and bank conflicts from both units
  task automatic queue_traffic(input int round);
    for (int unit = 0; unit < 2; unit++) begin
      int row;
      row = 16 * round + unit;

      // Full-word stores, two rows at each bank in one request
      new_request(unit);
      for (int lane = 0; lane < 8; lane++)
        add_lane(unit, lane, OP_STORE, lane % 4, row + 2 * (lane / 4), 32'h5a00_0000 + 32'(256 * unit + lane), 4'hf);
      end_request(unit);

      // Loads of those words, and of words never written
      new_request(unit);
      for (int lane = 0; lane < 8; lane++)
        add_lane(unit, lane, OP_LOAD, lane % 4, row + 4 * (lane / 4), '0, '0);
      end_request(unit);

      // Atomics and partial stores
      new_request(unit);
      add_lane(unit, 0, OP_ADD, 0, row, 32'd7, '0);
      add_lane(unit, 1, OP_FADD, 1, row, 32'h4000_0000, '0);
      add_lane(unit, 2, OP_STORE, 2, row, 32'h1122_3344, 4'b0110);
      add_lane(unit, 3, OP_STORE, 3, row, 32'h0000_0000, 4'b0000);
      add_lane(unit, 4, OP_ADD, 2, row + 2, 32'hffff_ffff, '0);
      add_lane(unit, 5, OP_FADD, 3, row + 6, 32'h3f80_0000, '0);
      end_request(unit);

      // Loads of the results
      new_request(unit);
      for (int lane = 0; lane < 4; lane++)
        add_lane(unit, lane, OP_LOAD, lane, row, '0, '0);
      add_lane(unit, 4, OP_LOAD, 2, row + 2, '0, '0);
      end_request(unit);
    end
  endtask

  task automatic wait_traffic(input string what);
    int edges;
    edges = 0;
    while ((current[0] < list_count[0] || current[1] < list_count[1]) && edges < 1000) begin
      @(posedge clk);
      edges++;
    end
    if (current[0] < list_count[0] || current[1] < list_count[1])
      fail($sformatf("%s: %0d of %0d near and %0d of %0d far requests granted", what, current[0], list_count[0],
                     current[1], list_count[1]));
    traffic_on = 1'b0;
    edges = 0;
    while (idle !== 1'b1 && edges < 100) begin
      @(posedge clk);
      edges++;
    end
    if (idle !== 1'b1)
      fail($sformatf("%s: partition not idle", what));
    repeat (4) @(posedge clk);
  endtask

  // Run
  initial begin
    int edges;

    $timeformat(-9, 3, " ns", 0);

    // Hold the reset with every input known, and check once it has acted for two edges
    // The return word is cleared through the registered bank select, so it is known from the second edge.
    $display("four-state: reset high");
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    lds_four_state_flags.checking = 1'b1;
    $display("four-state: checked from %0t, during the reset", $realtime);
    repeat (20) @(negedge clk);
    rst = 1'b0;
    $display("four-state: reset released at %0t", $realtime);
    repeat (10) @(negedge clk);

    // Traffic with alternating priority
    $display("four-state: requests");
    queue_traffic(0);

    // Start two edges on, since the offer block may or may not have run at this edge
    next_offer[0] = edge_count + 2;
    next_offer[1] = edge_count + 2;
    traffic_on = 1'b1;
    wait_traffic("first round");

    // BIST
    $display("four-state: BIST");
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    edges = 0;
    while (bist_done !== 1'b1 && edges < 4000) begin
      @(negedge clk);
      edges++;
    end
    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || bist_busy !== 1'b0)
      fail($sformatf("BIST ends with busy %b, done %b, fail %b after %0d cycles", bist_busy, bist_done, bist_fail,
                     edges));
    forget_memory();

    // Traffic with the far unit fixed first
    $display("four-state: requests after BIST, far unit first");
    priority_fixed = 1'b1;
    priority_far = 1'b1;
    queue_traffic(1);
    next_offer[0] = edge_count + 2;
    next_offer[1] = edge_count + 2;
    traffic_on = 1'b1;
    wait_traffic("second round");

    $display("four-state: %0d edges checked, %0d near and %0d far requests granted", edges_checked, current[0],
             current[1]);
    $display("four-state: %0d returned lanes compared, %0d loads of unwritten words free to be unknown",
             lanes_compared, lanes_open);
    error_count += lds_four_state_flags.macro_errors;
    if (error_count == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
