// Kowloon-LDS top-level testbench

`timescale 1ns/1ps

// Pins of the block under test
interface lds_tb_pins;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Test port
  logic test_mode;
  logic test_scan_enable;
  logic [47:0] test_scan_in;
  logic [47:0] test_scan_out;
  logic test_bist_done;
  logic test_bist_fail;

  // Near unit port
  logic near_req_valid;
  logic near_req_ready;
  logic [7:0] near_req_lane_valid;
  logic [127:0] near_req_addr;
  logic [255:0] near_req_data;
  logic [31:0] near_req_be;
  logic [15:0] near_req_op;
  logic near_rsp_valid;
  logic [255:0] near_rsp_data;
  logic near_bar_valid;
  logic near_bar_ready;
  logic [3:0] near_bar_slot;
  logic [5:0] near_bar_count;
  logic [15:0] near_bar_release;

  // Far unit link, at the pins of the block
  logic far_req_valid;
  logic far_req_ready;
  logic [7:0] far_req_lane_valid;
  logic [127:0] far_req_addr;
  logic [255:0] far_req_data;
  logic [31:0] far_req_be;
  logic [15:0] far_req_op;
  logic far_rsp_valid;
  logic [255:0] far_rsp_data;
  logic far_bar_valid;
  logic far_bar_ready;
  logic [3:0] far_bar_slot;
  logic [5:0] far_bar_count;
  logic [15:0] far_bar_release;

  // Register port
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

endinterface

// Bench state, stimulus and checks
package lds_tb_pkg;

  import lds_ref_pkg::*;

  localparam int NEAR = 0;
  localparam int FAR = 1;

  localparam int CHECK_MODEL = 0;
  localparam int CHECK_LOG = 1;

  localparam int LOAD_LATENCY = 7;
  localparam int RETRY_CYCLES = 4;
  localparam int HANG_WINDOWS = 1000;
  localparam int ERROR_LIMIT = 20;
  localparam int WORK_ROWS = 64;

  // Rates are measured from this many cycles after a stream starts, over
  // whole multiples of this many cycles, so that a periodic steady state
  // gives its exact rate
  localparam int STEADY_AFTER = 100;
  localparam int RATE_PERIOD = 32;

  // March C- makes 10 accesses to each of the 256 words of a macro, one a
  // cycle, so a run lasts at least this long from its request. On an idle
  // block the drain, the start and the result add only a few cycles, and
  // the bench allows this many for them.
  localparam int BIST_ACCESS_CYCLES = 2560;
  localparam int BIST_IDLE_ALLOWANCE = 32;

  // Request as a unit queues it
  typedef struct packed {
    request_t request;
    int id;
    int not_before;
    int gap;
    int expect_latency;
    int max_latency;
    int mode;
    int accept_window;
  } item_t;

  typedef struct packed {
    int slot;
    int count;
    int not_before;
  } arrival_t;

  // One lane's access to a word, with the value it returned
  typedef struct packed {
    logic [1:0] op;
    logic [31:0] operand;
    logic [3:0] enables;
    logic [31:0] returned;
  } access_t;

  class lds_bench;

    virtual lds_tb_pins pins;
    real period_ns;

    // Bench state
    string test_name;
    int seed;
    int window;
    int error_count;
    logic [63:0] random_state;
    int next_id;

    // Unit queues: waiting to be sent, and accepted but not answered
    item_t send_queue [2][$];
    item_t outstanding [2][$];
    int last_accept [2];
    arrival_t arrival_queue [2][$];

    // Far unit side of the link
    logic far_unit_req_valid;
    item_t far_unit_item;
    item_t far_pin_item;
    item_t near_pin_item;
    logic far_unit_bar_valid;
    arrival_t far_unit_arrival;
    logic far_ready_seen;
    logic far_bar_ready_seen;
    logic far_ready_last_pin;
    logic far_bar_ready_last_pin;
    logic far_rsp_seen_valid;
    logic [255:0] far_rsp_seen_data;
    logic far_rsp_last_valid;
    logic [255:0] far_rsp_last_data;
    logic [15:0] far_release_seen;
    logic [15:0] far_release_last_pin;

    // Responses logged for directed checks, by request id
    logic [255:0] logged_data [int];
    int latency_of [int];
    int accepted_at [int];

    // Throughput measurement; atomic units a partition, found at the pins
    int atomic_units;
    int measure_from;
    int measure_to;
    int measured_lanes [2];

    // Core reset tracking, in windows, with the edge at which the
    // synchronised reset asserts
    logic rst_n_last;
    int reset_fall_window;
    int reset_assert_edge;
    int reset_rise_window;
    logic core_reset_effect;
    int reset_count;

    // First transfers after a core reset, for the near request, near
    // arrival, far request and far arrival: window each ready rose, and
    // whether a transfer was presented in the first cycle it could be
    int ready_rise [4];
    bit first_transfer [4];

    // Register port tracking
    int reg_reset_edges;
    logic reg_port_started;
    logic register_job_done;
    logic reg_ack_last;
    logic reg_req_in_core_reset;

    // BIST tracking
    logic bist_quiet;
    int bist_done_high_window;
    int bist_done_low_window;
    logic near_bar_ready_last;
    int bist_request_window;
    logic bist_request_idle;

    // Barrier expectations, by window, and the slots free to release or not
    logic [15:0] expect_near_release [int];
    logic [15:0] expect_far_release [int];
    logic [15:0] free_near_release [int];
    logic [15:0] free_far_release [int];
    int releases_seen;

    // Random barrier traffic
    logic barrier_random;
    int bar_expected [SLOTS];
    int bar_issued [SLOTS];
    logic [1:0] bar_waiting [SLOTS];
    int barrier_max_count;

    // Accesses of each unit to one word, in program order, for the
    // serial order search
    access_t order_list [2][$];

    // Random request traffic
    logic [1:0] random_traffic;
    int random_rows [2][$];
    int random_banks [$];

    // Hand-worked FP32 sums: word, operand, result
    logic [31:0] float_cases [15][3] = '{
      '{32'h3f80_0000, 32'h4000_0000, 32'h4040_0000},  // 1 + 2
      '{32'h3f80_0000, 32'h3380_0000, 32'h3f80_0000},  // 1 + 2^-24, tie to even
      '{32'h3f80_0001, 32'h3380_0000, 32'h3f80_0002},  // 1+ulp + 2^-24, tie to even upward
      '{32'h3f80_0000, 32'h3380_0001, 32'h3f80_0001},  // just above the tie
      '{32'h3f80_0000, 32'hbf80_0000, 32'h0000_0000},  // exact cancellation is +0
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},  // -0 + -0
      '{32'h0000_0001, 32'h3f80_0000, 32'h3f80_0000},  // subnormal operand flushed
      '{32'h0080_0001, 32'h8080_0000, 32'h0000_0000},  // subnormal result flushed, sign of sum
      '{32'h8080_0001, 32'h0080_0000, 32'h8000_0000},  // negative subnormal result
      '{32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000},  // inf - inf
      '{32'h7fa0_0000, 32'h3f80_0000, 32'h7fc0_0000},  // signalling NaN operand
      '{32'h7f7f_ffff, 32'h7f7f_ffff, 32'h7f80_0000},  // overflow
      '{32'h7f7f_ffff, 32'h7300_0000, 32'h7f80_0000},  // overflow by rounding a tie
      '{32'hff7f_ffff, 32'hf2ff_ffff, 32'hff7f_ffff},  // just below that tie
      '{32'hc000_0000, 32'h3f80_0000, 32'hbf80_0000}   // -2 + 1
    };

    function new(virtual lds_tb_pins pins);
      this.pins = pins;
      period_ns = 1.176;
      window = 0;
      error_count = 0;
      next_id = 0;
      last_accept[NEAR] = -100;
      last_accept[FAR] = -100;
      far_unit_req_valid = 1'b0;
      far_unit_item = '0;
      far_pin_item = '0;
      near_pin_item = '0;
      far_unit_bar_valid = 1'b0;
      far_unit_arrival = '0;
      far_ready_seen = 1'b0;
      far_bar_ready_seen = 1'b0;
      far_ready_last_pin = 1'b0;
      far_bar_ready_last_pin = 1'b0;
      far_rsp_seen_valid = 1'b0;
      far_rsp_seen_data = '0;
      far_rsp_last_valid = 1'b0;
      far_rsp_last_data = '0;
      far_release_seen = '0;
      far_release_last_pin = '0;
      atomic_units = 0;
      measure_from = 0;
      measure_to = 0;
      measured_lanes[NEAR] = 0;
      measured_lanes[FAR] = 0;
      rst_n_last = 1'b1;
      reset_fall_window = 0;
      reset_assert_edge = 0;
      reset_rise_window = 1 << 30;
      core_reset_effect = 1'b0;
      reset_count = 0;
      for (int i = 0; i < 4; i++) begin
        ready_rise[i] = -1;
        first_transfer[i] = 0;
      end
      reg_reset_edges = 0;
      reg_port_started = 1'b0;
      register_job_done = 1'b0;
      reg_ack_last = 1'b0;
      reg_req_in_core_reset = 1'b0;
      bist_quiet = 1'b0;
      bist_done_high_window = 0;
      bist_done_low_window = 0;
      near_bar_ready_last = 1'b0;
      bist_request_window = 0;
      bist_request_idle = 1'b0;
      releases_seen = 0;
      barrier_random = 1'b0;
      barrier_max_count = 4;
      random_traffic = 2'b00;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bar_expected[slot] = 0;
        bar_issued[slot] = 0;
        bar_waiting[slot] = 2'b00;
      end
      memory_forget_all();
      registers_reset();
      barrier_reset();
    endfunction

    // Failure reporting

    function void fail(string message);
      error_count++;
      $display("[%0t] ERROR window %0d: %s", $time, window, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors, run stopped", error_count);
        $error("bench failed");
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0t] window %0d: %s", $time, window, message);
    endfunction

    // Random numbers

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    // A normal FP32 value of moderate size
    function logic [31:0] random_float();
      logic [31:0] value;
      value = random32();
      value[30:23] = 8'd120 + 8'(random_below(16));
      return value;
    endfunction

    // Requests

    function item_t new_item();
      item_t item;
      item = '0;
      item.id = next_id;
      next_id++;
      item.mode = CHECK_MODEL;
      return item;
    endfunction

    function void set_lane(inout item_t item, input int lane, input logic [1:0] op,
                           input logic [15:0] address, input logic [31:0] data, input logic [3:0] enables);
      item.request.lane_valid[lane] = 1'b1;
      item.request.op[2*lane +: 2] = op;
      item.request.addr[16*lane +: 16] = address;
      item.request.data[32*lane +: 32] = data;
      item.request.be[4*lane +: 4] = enables;
    endfunction

    // Tests use 64 rows, 32 in each SRAM of a bank, so that the memory
    // can be filled and checked quickly. Row bits 7:5 repeat index bits
    // 2:0, so that every row bit toggles.
    function int work_row(int index);
      logic [5:0] i;
      i = index[5:0];
      return int'({i[5], i[2:0], i[4:0]});
    endfunction

    function int random_row();
      return work_row(random_below(WORK_ROWS));
    endfunction

    // A row of the unit's own parity, so that the units share no word
    function int unit_row(int unit);
      return work_row(2 * random_below(WORK_ROWS / 2) + unit);
    endfunction

    function logic [15:0] bank_address(int bank, int row);
      return address_of(bank, row, swizzle);
    endfunction

    function void send(int unit, item_t item);
      send_queue[unit].push_back(item);
    endfunction

    function void arrive(int unit, int slot, int count, int not_before);
      arrival_t arrival;
      arrival.slot = slot;
      arrival.count = count;
      arrival.not_before = not_before;
      arrival_queue[unit].push_back(arrival);
    endfunction

    function bit units_idle();
      return send_queue[NEAR].size() == 0 && send_queue[FAR].size() == 0 && outstanding[NEAR].size() == 0 &&
             outstanding[FAR].size() == 0 && !far_unit_req_valid && !pins.far_req_valid;
    endfunction

    function bit barriers_idle();
      bit idle;
      idle = arrival_queue[NEAR].size() == 0 && arrival_queue[FAR].size() == 0 && !far_unit_bar_valid &&
             !pins.far_bar_valid && expect_near_release.num() == 0 && expect_far_release.num() == 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (bar_expected[slot] != 0)
          idle = 0;
      end
      return idle;
    endfunction

    function int lane_count(logic [7:0] lanes);
      int count;
      count = 0;
      for (int i = 0; i < 8; i++)
        count += int'(lanes[i]);
      return count;
    endfunction

    function string unit_name(int unit);
      return unit == NEAR ? "near" : "far";
    endfunction

    // Waiting

    task wait_windows(int count);
      int target;
      target = window + count;
      while (window < target)
        @(negedge pins.clk);
    endtask

    task wait_idle(string what);
      int start;
      start = window;
      while (!units_idle() || !barriers_idle()) begin
        @(negedge pins.clk);
        if (window - start > 20000) begin
          fail($sformatf("%s: traffic did not drain (near %0d/%0d, far %0d/%0d queued/in flight)", what,
                         send_queue[NEAR].size(), outstanding[NEAR].size(), send_queue[FAR].size(),
                         outstanding[FAR].size()));
          return;
        end
      end
      wait_windows(4);
    endtask

    // Core cycle: drive after each rising edge, sample before the next
    task core_loop();
      @(posedge pins.clk);
      forever begin
        #(period_ns / 4.0);
        window++;
        drive_cycle();
        @(negedge pins.clk);
        sample_cycle();
        @(posedge pins.clk);
      end
    endtask

    // Drive the inputs that edge 'window' samples
    function void drive_cycle();
      item_t item;

      // Far link toward the block
      far_pin_item = far_unit_item;
      pins.far_req_valid = far_unit_req_valid;
      pins.far_req_lane_valid = far_unit_item.request.lane_valid;
      pins.far_req_addr = far_unit_item.request.addr;
      pins.far_req_data = far_unit_item.request.data;
      pins.far_req_be = far_unit_item.request.be;
      pins.far_req_op = far_unit_item.request.op;
      pins.far_bar_valid = far_unit_bar_valid;
      pins.far_bar_slot = far_unit_arrival.slot[3:0];
      pins.far_bar_count = far_unit_arrival.count[5:0];

      // Far link toward the far unit
      far_ready_seen = far_ready_last_pin;
      far_bar_ready_seen = far_bar_ready_last_pin;

      // Random traffic refill
      for (int unit = 0; unit < 2; unit++) begin
        if (random_traffic[unit] && send_queue[unit].size() < 2)
          send(unit, random_request(unit));
      end
      if (barrier_random)
        random_arrivals();

      // Far unit: issue for the next window if it saw ready
      far_unit_req_valid = 1'b0;
      if (far_ready_seen && send_queue[FAR].size() > 0) begin
        item = send_queue[FAR][0];
        if (window + 1 >= item.not_before && window + 1 >= last_accept[FAR] + item.gap) begin
          far_unit_item = send_queue[FAR].pop_front();
          far_unit_req_valid = 1'b1;
          last_accept[FAR] = window + 1;
        end
      end
      far_unit_bar_valid = 1'b0;
      if (far_bar_ready_seen && arrival_queue[FAR].size() > 0) begin
        if (window + 1 >= arrival_queue[FAR][0].not_before) begin
          far_unit_arrival = arrival_queue[FAR].pop_front();
          far_unit_bar_valid = 1'b1;
        end
      end

      // Near unit
      pins.near_req_valid = 1'b0;
      if (send_queue[NEAR].size() > 0) begin
        item = send_queue[NEAR][0];
        if (window >= item.not_before && window >= last_accept[NEAR] + item.gap) begin
          near_pin_item = item;
          pins.near_req_valid = 1'b1;
          pins.near_req_lane_valid = item.request.lane_valid;
          pins.near_req_addr = item.request.addr;
          pins.near_req_data = item.request.data;
          pins.near_req_be = item.request.be;
          pins.near_req_op = item.request.op;
        end
      end
      pins.near_bar_valid = 1'b0;
      if (arrival_queue[NEAR].size() > 0 && window >= arrival_queue[NEAR][0].not_before) begin
        pins.near_bar_valid = 1'b1;
        pins.near_bar_slot = arrival_queue[NEAR][0].slot[3:0];
        pins.near_bar_count = arrival_queue[NEAR][0].count[5:0];
      end
    endfunction

    // Observe what edge 'window' samples
    function void sample_cycle();
      item_t item;

      // Far link toward the far unit
      far_ready_last_pin = pins.far_req_ready;
      far_bar_ready_last_pin = pins.far_bar_ready;
      far_rsp_seen_valid = far_rsp_last_valid;
      far_rsp_seen_data = far_rsp_last_data;
      far_rsp_last_valid = pins.far_rsp_valid;
      far_rsp_last_data = pins.far_rsp_data;
      far_release_seen = far_release_last_pin;
      far_release_last_pin = pins.far_bar_release;

      track_core_reset();
      if (window > reset_rise_window)
        track_first_transfers();

      // Request transfers
      if (pins.near_req_valid && pins.near_req_ready) begin
        item = near_pin_item;
        if (send_queue[NEAR].size() > 0 && send_queue[NEAR][0].id == item.id)
          void'(send_queue[NEAR].pop_front());
        item.accept_window = window;
        outstanding[NEAR].push_back(item);
        last_accept[NEAR] = window;
      end
      if (pins.far_req_valid) begin
        item = far_pin_item;
        item.accept_window = window;
        outstanding[FAR].push_back(item);
      end

      // Responses: near at its pins, far behind its link register
      if (pins.near_rsp_valid === 1'b1 && reset_count > 0)
        take_response(NEAR, window, pins.near_rsp_data);
      if (far_rsp_seen_valid === 1'b1 && reset_count > 0)
        take_response(FAR, window - 1, far_rsp_seen_data);
      drop_at_core_reset();
      check_hang();

      // At most 8 requests of a unit in flight at the pins; the far
      // response of this edge is taken one window later. Skip the start of
      // a core reset, where the responses stop while the far link still
      // delivers the requests that its ready allowed.
      if (window < reset_fall_window || window >= reset_fall_window + 5) begin
        if (outstanding[NEAR].size() > 8)
          fail($sformatf("%0d near requests in flight, more than 8 (accepted from %0d)", outstanding[NEAR].size(),
                         outstanding[NEAR][0].accept_window));
        if (outstanding[FAR].size() - int'(pins.far_rsp_valid === 1'b1) > 8)
          fail($sformatf("%0d far requests in flight, more than 8 (accepted from %0d)",
                         outstanding[FAR].size() - int'(pins.far_rsp_valid === 1'b1),
                         outstanding[FAR][0].accept_window));
      end

      // Barrier arrivals and releases
      if (pins.near_bar_valid && pins.near_bar_ready) begin
        count_arrival(NEAR, int'(pins.near_bar_slot), int'(pins.near_bar_count));
        if (arrival_queue[NEAR].size() > 0)
          void'(arrival_queue[NEAR].pop_front());
      end
      if (pins.far_bar_valid)
        count_arrival(FAR, int'(pins.far_bar_slot), int'(pins.far_bar_count));
      check_releases();

      // Readies while BIST runs
      if (pins.test_bist_done === 1'b1)
        bist_done_high_window = window;
      if (pins.test_bist_done === 1'b0)
        bist_done_low_window = window;
      if (bist_quiet && pins.test_bist_done !== 1'b1 && window >= bist_done_high_window + 3) begin
        if (!readies_low())
          fail({"ready high while BIST is requested or running ", readies()});
      end

      // Mark each BIST request, where the near barrier ready falls
      if (pins.near_bar_ready === 1'b0 && near_bar_ready_last === 1'b1 && pins.rst_n === 1'b1) begin
        bist_request_window = window;
        bist_request_idle = units_idle();
      end
      near_bar_ready_last = pins.near_bar_ready;
    endfunction

    function bit readies_low();
      return pins.near_req_ready === 1'b0 && pins.far_req_ready === 1'b0 && pins.near_bar_ready === 1'b0 &&
             pins.far_bar_ready === 1'b0;
    endfunction

    function string readies();
      return $sformatf("(near %b/%b, far %b/%b)", pins.near_req_ready, pins.near_bar_ready, pins.far_req_ready,
                       pins.far_bar_ready);
    endfunction

    // Core reset: readies low from the third edge after rst_n falls
    // until it rises, nothing answered from the fifth
    function void track_core_reset();
      if (!pins.rst_n && rst_n_last) begin
        reset_fall_window = window;
        reset_rise_window = 1 << 30;
      end
      if (pins.rst_n && !rst_n_last) begin
        reset_rise_window = window;
        for (int i = 0; i < 4; i++) begin
          ready_rise[i] = -1;
          first_transfer[i] = 0;
        end
      end
      rst_n_last = pins.rst_n;

      if (window >= reset_fall_window + 3 && window <= reset_rise_window) begin
        core_reset_effect = !pins.rst_n;
        if (!readies_low())
          fail({"ready high during core reset ", readies()});
      end else begin
        core_reset_effect = 1'b0;
      end
    endfunction

    // Drop what was in flight once the reset has acted, after taking the
    // far response that left the pins the cycle before
    function void drop_at_core_reset();
      if (window == reset_fall_window + 5) begin
        for (int unit = 0; unit < 2; unit++) begin
          if (outstanding[unit].size() > 0)
            note($sformatf("core reset drops %0d %s requests", outstanding[unit].size(), unit_name(unit)));
          while (outstanding[unit].size() > 0) begin
            item_t item;
            item = outstanding[unit].pop_front();
            forget_request(item.request);
          end
        end
        core_reset();
        for (int slot = 0; slot < SLOTS; slot++) begin
          bar_expected[slot] = 0;
          bar_issued[slot] = 0;
          bar_waiting[slot] = 2'b00;
        end
        reset_count++;
      end
    endfunction

    // The far unit sees its readies through the link register, so its
    // first transfer reaches the pins 2 cycles after the ready rose there
    function void track_first_transfers();
      logic [3:0] ready;
      logic [3:0] valid;
      ready = {pins.far_bar_ready, pins.far_req_ready, pins.near_bar_ready, pins.near_req_ready};
      valid = {pins.far_bar_valid, pins.far_req_valid, pins.near_bar_valid, pins.near_req_valid};
      for (int i = 0; i < 4; i++) begin
        if (ready_rise[i] < 0 && ready[i] === 1'b1)
          ready_rise[i] = window;
        if (ready_rise[i] >= 0 && window == ready_rise[i] + (i >= 2 ? 2 : 0) && valid[i] === 1'b1)
          first_transfer[i] = 1;
      end
    endfunction

    function string transfer_name(int i);
      case (i)
        0: return "near request";
        1: return "near barrier arrival";
        2: return "far request";
        default: return "far barrier arrival";
      endcase
    endfunction

    // Check a response against the oldest request of the unit
    function void take_response(int unit, int pin_window, logic [255:0] data);
      item_t item;
      int latency;
      string message;

      if (pin_window >= reset_fall_window + 5 && pin_window <= reset_rise_window + 2) begin
        fail($sformatf("%s response during core reset", unit_name(unit)));
        return;
      end
      if (outstanding[unit].size() == 0) begin
        fail($sformatf("%s response without a request in flight: %064x", unit_name(unit), data));
        return;
      end
      item = outstanding[unit].pop_front();
      latency = pin_window - item.accept_window;
      latency_of[item.id] = latency;
      accepted_at[item.id] = item.accept_window;

      if (item.expect_latency != 0 && latency != item.expect_latency)
        fail($sformatf("%s request %0d: latency %0d cycles, expected exactly %0d", unit_name(unit), item.id, latency,
                       item.expect_latency));
      if (item.max_latency != 0 && latency > item.max_latency)
        fail($sformatf("%s request %0d: latency %0d cycles, bound %0d", unit_name(unit), item.id, latency,
                       item.max_latency));

      if (item.mode == CHECK_LOG) begin
        logged_data[item.id] = data;
      end else if (!check_request(item.request, data, message)) begin
        fail($sformatf("%s request %0d accepted at %0d:%s", unit_name(unit), item.id, item.accept_window, message));
      end

      if (pin_window >= measure_from && pin_window < measure_to)
        measured_lanes[unit] += lane_count(item.request.lane_valid);
    endfunction

    function void check_hang();
      for (int unit = 0; unit < 2; unit++) begin
        if (outstanding[unit].size() > 0 && window - outstanding[unit][0].accept_window > HANG_WINDOWS) begin
          fail($sformatf("%s request %0d accepted at %0d has no response after %0d cycles", unit_name(unit),
                         outstanding[unit][0].id, outstanding[unit][0].accept_window, HANG_WINDOWS));
          void'(outstanding[unit].pop_front());
        end
      end
    endfunction

    // Barrier model and release checks

    function void count_arrival(int unit, int slot, int count);
      string message;
      if (count < 1 || count > 32)
        fail($sformatf("bench sent a barrier count of %0d", count));
      if (barrier_arrive(slot, count, message)) begin
        if (window == reset_assert_edge + 1) begin
          // Accept a release of both units or of neither for a round
          // completed at S+1, whose release meets the top's reset at S+4
          add_release(free_near_release, window + 4, slot);
          add_release(free_far_release, window + 3, slot);
        end else if (window < reset_assert_edge + 2 || window > reset_rise_window) begin
          add_release(expect_near_release, window + 4, slot);
          add_release(expect_far_release, window + 3, slot);
        end
      end
      if (message != "")
        fail({"bench broke the barrier protocol: ", message});
    endfunction

    function void add_release(ref logic [15:0] releases [int], input int at, input int slot);
      releases[at] = releases.exists(at) ? (releases[at] | (16'h1 << slot)) : (16'h1 << slot);
    endfunction

    function logic [15:0] take_release(ref logic [15:0] releases [int]);
      logic [15:0] value;
      value = releases.exists(window) ? releases[window] : 16'h0;
      releases.delete(window);
      return value;
    endfunction

    function void check_releases();
      logic [15:0] near_expected;
      logic [15:0] far_expected;
      logic [15:0] near_judged;
      logic [15:0] far_judged;

      near_expected = take_release(expect_near_release);
      far_expected = take_release(expect_far_release);
      near_judged = ~take_release(free_near_release);
      far_judged = ~take_release(free_far_release);

      // Compare the units in every cycle, reset included. The far unit sees
      // far_bar_release a cycle late, through its link register.
      if (window >= 2 && pins.near_bar_release !== far_release_seen)
        fail($sformatf("release seen by the near unit %04x and by the far unit %04x differ", pins.near_bar_release,
                       far_release_seen));

      // Compare with the model once the first reset has cleared the slots
      if (window >= 8) begin
        if ((pins.near_bar_release & near_judged) !== near_expected)
          fail($sformatf("near_bar_release %04x, expected %04x", pins.near_bar_release, near_expected));
        if ((pins.far_bar_release & far_judged) !== far_expected)
          fail($sformatf("far_bar_release %04x, expected %04x", pins.far_bar_release, far_expected));
        releases_seen += $countones(pins.near_bar_release);
      end

      // Slots of the random arrivals become free once both units saw them
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pins.near_bar_release[slot] === 1'b1)
          bar_waiting[slot][NEAR] = 1'b0;
        if (far_release_seen[slot] === 1'b1)
          bar_waiting[slot][FAR] = 1'b0;
        if (bar_expected[slot] != 0 && bar_issued[slot] == bar_expected[slot] && bar_waiting[slot] == 2'b00) begin
          bar_expected[slot] = 0;
          bar_issued[slot] = 0;
        end
      end
    endfunction

    // Complete the slots that random arrivals left part-way
    function void complete_random_slots();
      for (int slot = 0; slot < SLOTS; slot++) begin
        while (bar_expected[slot] != 0 && bar_issued[slot] < bar_expected[slot]) begin
          bar_issued[slot]++;
          if (bar_issued[slot] == bar_expected[slot])
            bar_waiting[slot] = 2'b11;
          arrive(bar_issued[slot] % 2, slot, bar_expected[slot], 0);
        end
      end
    endfunction

    // Random arrivals from both units, never past a slot's count
    function void random_arrivals();
      for (int unit = 0; unit < 2; unit++) begin
        int slot;
        if (arrival_queue[unit].size() > 0 || random_below(4) != 0)
          continue;
        slot = random_below(SLOTS);
        if (bar_expected[slot] == 0) begin
          bar_expected[slot] = 1 + random_below(barrier_max_count);
          bar_issued[slot] = 0;
        end
        if (bar_issued[slot] < bar_expected[slot]) begin
          bar_issued[slot]++;
          if (bar_issued[slot] == bar_expected[slot])
            bar_waiting[slot] = 2'b11;
          arrive(unit, slot, bar_expected[slot], 0);
        end
      end
    endfunction

    // Random requests: each unit owns the words of its row parity, so
    // the two units share banks but never a word
    function item_t random_request(int unit);
      item_t item;
      int atomics [int];
      item = new_item();
      item.gap = random_below(4) == 0 ? 1 + random_below(6) : 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        int row;
        int choice;
        logic [1:0] op;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0] enables;
        int word;
        if (random_below(8) == 0)
          continue;
        bank = random_below(3) == 0 ? random_below(32) : random_banks[random_below(random_banks.size())];
        row = random_rows[unit][random_below(random_rows[unit].size())];
        address = bank_address(bank, row);
        choice = random_below(20);
        op = choice < 8 ? OP_LOAD : choice < 14 ? OP_STORE : choice < 17 ? OP_ADD : OP_FADD;
        data = op == OP_FADD ? random_float() : random32();
        enables = random_below(2) == 0 ? 4'hf : 4'(random32());
        word = word_of(address);
        if (op == OP_ADD || op == OP_FADD) begin
          if (atomics.exists(word) && atomics[word] >= 3)
            op = OP_LOAD;
          else
            atomics[word] = atomics.exists(word) ? atomics[word] + 1 : 1;
        end
        set_lane(item, lane, op, address, data, enables);
      end
      return item;
    endfunction

    // Register port host

    // Watch reg_ack, and count reg_clk edges in reset
    task register_monitor();
      forever begin
        @(negedge pins.reg_clk);
        if (pins.reg_rst_n === 1'b0) begin
          if (reg_reset_edges >= 3 && pins.reg_ack !== 1'b0)
            fail("reg_ack high during register port reset");
        end
        if (pins.reg_rst_n === 1'b1 && reg_port_started) begin
          if (pins.reg_ack === 1'b1 && reg_ack_last === 1'b0 && pins.reg_req !== 1'b1)
            fail("reg_ack rose without reg_req");
          if (pins.reg_ack === 1'b1 && reg_ack_last === 1'b0 && reg_req_in_core_reset && !pins.rst_n)
            fail("reg_ack for an access started during core reset, before the reset ended");
          if (pins.reg_ack === 1'b0 && reg_ack_last === 1'b1 && pins.reg_req === 1'b1)
            fail("reg_ack fell while reg_req was still high");
        end
        reg_ack_last = pins.reg_ack;
      end
    endtask

    task register_reset_counter();
      forever begin
        @(posedge pins.reg_clk);
        if (pins.reg_rst_n === 1'b0) begin
          reg_reset_edges++;
          if (reg_reset_edges >= 3)
            reg_port_started = 1'b1;
        end else begin
          reg_reset_edges = 0;
        end
      end
    endtask

    // One four-phase access; returns the read data
    task register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
      int cycles;
      @(posedge pins.reg_clk);
      #2.0;
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      @(posedge pins.reg_clk);
      #2.0;
      pins.reg_req = 1'b1;
      reg_req_in_core_reset = core_reset_effect;
      cycles = 0;
      read_data = '0;
      forever begin
        @(negedge pins.reg_clk);
        if (pins.reg_ack === 1'b1)
          break;
        cycles++;
        if (cycles > 400) begin
          fail($sformatf("register %0s of %0h: no reg_ack", write ? "write" : "read", address));
          break;
        end
      end
      read_data = pins.reg_rdata;

      // Hold the request a while, which reg_ack must follow
      repeat (1 + random_below(4)) @(posedge pins.reg_clk);
      #2.0;
      pins.reg_req = 1'b0;
      reg_req_in_core_reset = 1'b0;
      cycles = 0;
      forever begin
        @(negedge pins.reg_clk);
        if (pins.reg_ack !== 1'b1)
          break;
        cycles++;
        if (cycles > 400) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end
      if (write)
        register_write(address, data);
    endtask

    // A write returns the register's contents from before it
    task register_write_checked(logic [3:0] address, logic [31:0] data);
      logic [31:0] value;
      logic [31:0] expected;
      expected = register_read(address, 1'b1, 1'b1);
      register_access(1'b1, address, data, value);
      if (address != 4'h3 && value !== expected)
        fail($sformatf("write of %08x to register %0h returns %08x, expected the old contents %08x", data, address,
                       value, expected));
    endtask

    task register_read_checked(logic [3:0] address);
      logic [31:0] value;
      logic [31:0] expected;
      register_access(1'b0, address, '0, value);
      expected = register_read(address, 1'b1, 1'b1);
      if (value !== expected)
        fail($sformatf("register %0h reads %08x, expected %08x", address, value, expected));
    endtask

    // Resets

    // Lower rst_n after edge 'window', so that the synchronised reset
    // asserts two edges later
    task start_core_reset(real phase);
      @(posedge pins.clk);
      reset_assert_edge = window + 2;
      #(period_ns * phase);
      pins.rst_n = 1'b0;
    endtask

    task end_core_reset(real phase);
      @(posedge pins.clk);
      #(period_ns * phase);
      pins.rst_n = 1'b1;
    endtask

    // Wait until both request readies are high again after a reset
    task wait_ready(string what);
      int start;
      start = window;
      while (!(pins.near_req_ready === 1'b1 && pins.far_req_ready === 1'b1)) begin
        @(negedge pins.clk);
        if (window - start > 2000) begin
          fail($sformatf("%s: readies stay low", what));
          return;
        end
      end
    endtask

    // Memory fill and check of the working rows, 8 consecutive words a
    // request, the units on alternate groups of banks so that they do not
    // conflict

    task sweep_memory(logic [1:0] op);
      for (int i = 0; i < WORK_ROWS; i++) begin
        for (int group = 0; group < 4; group++) begin
          item_t item;
          item = new_item();
          for (int lane = 0; lane < LANES; lane++)
            set_lane(item, lane, op, 16'((work_row(i) * 32 + 8 * group + lane) * 4), random32(), 4'hf);
          send(group % 2, item);
        end
      end
      wait_idle(op == OP_STORE ? "memory fill" : "memory check");
    endtask

    task fill_memory();
      sweep_memory(OP_STORE);
    endtask

    task check_memory(string what);
      note($sformatf("checking the working rows by loads (%s)", what));
      sweep_memory(OP_LOAD);
    endtask

    // Throughput streams

    // Request k of a unit takes one word in each of 8 banks: the near unit
    // banks 0-7 and 16-23 on alternate requests, the far unit 8-15 and 24-31
    function item_t stream_request(int unit, int k, int kind);
      item_t item;
      int group;
      int row;
      item = new_item();
      group = 2 * (k % 2) + unit;
      row = work_row((k / 2) % WORK_ROWS);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] address;
        int choice;
        address = bank_address(8 * group + lane, row);
        if (kind == 0) begin
          set_lane(item, lane, OP_FADD, address, random_float(), 4'h0);
        end else begin
          choice = random_below(4);
          if (choice < 2)
            set_lane(item, lane, OP_LOAD, address, '0, 4'h0);
          else if (choice == 2)
            set_lane(item, lane, OP_STORE, address, random32(), 4'hf);
          else
            set_lane(item, lane, OP_STORE, address, random32(), 4'(1 + random_below(14)));
        end
      end
      return item;
    endfunction

    // Stream both units and report lanes answered per cycle in steady state
    task run_stream(int kind, int requests, string figure, real bound);
      int start;
      int first_id;
      int worst;
      real rate;
      start = window + 4;
      first_id = next_id;
      for (int k = 0; k < requests; k++) begin
        item_t item;
        for (int unit = 0; unit < 2; unit++) begin
          item = stream_request(unit, k, kind);
          item.not_before = start;
          item.expect_latency = kind == 0 ? 0 : LOAD_LATENCY;
          send(unit, item);
        end
      end
      measured_lanes[NEAR] = 0;
      measured_lanes[FAR] = 0;
      measure_from = start + STEADY_AFTER;
      measure_to = measure_from + RATE_PERIOD * ((requests - STEADY_AFTER - 20) / RATE_PERIOD);
      wait_idle(figure);
      rate = real'(measured_lanes[NEAR] + measured_lanes[FAR]) / real'(measure_to - measure_from);
      worst = 0;
      for (int id = first_id; id < next_id; id++) begin
        if (latency_of.exists(id) && latency_of[id] > worst)
          worst = latency_of[id];
      end
      note($sformatf("%s: longest latency %0d cycles", figure, worst));
      $display("FIGURE %s %0.3f", figure, rate);
      $display("FIGURE %s_start_ns %0.1f", figure, (measure_from * period_ns));
      $display("FIGURE %s_end_ns %0.1f", figure, (measure_to * period_ns));
      note($sformatf("%s: near %0d and far %0d lanes in %0d cycles", figure, measured_lanes[NEAR],
                     measured_lanes[FAR], measure_to - measure_from));
      if (rate < bound)
        fail($sformatf("%s is %0.3f, below %0.0f lanes a cycle", figure, rate, bound));
      measure_from = 0;
      measure_to = 0;
    endtask

    // Common start of every run: both resets, then fill memory

    task start_run();
      repeat (20) @(posedge pins.clk);
      #0.77;
      pins.reg_rst_n = 1'b1;
      repeat (4) @(posedge pins.clk);
      end_core_reset(0.37);
      wait_ready("first reset");
      fill_memory();
    endtask

    task finish_run();
      wait_idle("end of run");
      check_memory("end of run");
      $display("FIGURE cycles %0d", window);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", error_count);
        $error("bench failed");
      end
      $finish;
    endtask

    // Helpers for directed tests

    function item_t one_lane(logic [1:0] op, logic [15:0] address, logic [31:0] data,
                                       logic [3:0] enables);
      item_t item;
      item = new_item();
      set_lane(item, 0, op, address, data, enables);
      return item;
    endfunction

    task wait_response(int id, string what);
      int start;
      start = window;
      while (!latency_of.exists(id)) begin
        @(negedge pins.clk);
        if (window - start > 2 * HANG_WINDOWS) begin
          fail($sformatf("%s: request %0d never answered", what, id));
          return;
        end
      end
    endtask

    // Write a word through the near unit and wait for it
    task poke(logic [15:0] address, logic [31:0] value);
      send(NEAR, one_lane(OP_STORE, address, value, 4'hf));
      wait_idle("poke");
    endtask

    // Find a serial order of two units' single-lane accesses to one word
    // that explains every returned value; loads go first when they fit
    function bit serial_order_exists(logic [31:0] start, item_t first [$], item_t second [$],
                                               output logic [31:0] final_value);
      int i;
      int j;
      logic [31:0] value;
      i = 0;
      j = 0;
      value = start;
      while (i < first.size() || j < second.size()) begin
        bit first_fits;
        bit second_fits;
        bit first_load;
        item_t item;
        first_fits = i < first.size() && logged_data[first[i].id][31:0] == value;
        second_fits = j < second.size() && logged_data[second[j].id][31:0] == value;
        first_load = i < first.size() && first[i].request.op[1:0] == OP_LOAD;
        if (first_fits && second_fits && !first_load && second[j].request.op[1:0] != OP_LOAD) begin
          note($sformatf("requests %0d and %0d both returned %08x", first[i].id, second[j].id, value));
          return 0;
        end
        if (first_fits && (first_load || !second_fits)) begin
          item = first[i];
          i++;
        end else if (second_fits) begin
          item = second[j];
          j++;
        end else begin
          note($sformatf("value %08x: next near returns %08x, next far returns %08x", value,
                         i < first.size() ? logged_data[first[i].id][31:0] : 32'h0,
                         j < second.size() ? logged_data[second[j].id][31:0] : 32'h0));
          return 0;
        end
        if (item.request.op[1:0] == OP_ADD)
          value = int_add(value, item.request.data[31:0]);
        else if (item.request.op[1:0] == OP_FADD)
          value = fp32_add(value, item.request.data[31:0]);
      end
      final_value = value;
      return 1;
    endfunction

    function access_t access_of(item_t item, int lane);
      access_t access;
      access.op = item.request.op[2*lane +: 2];
      access.operand = item.request.data[32*lane +: 32];
      access.enables = item.request.be[4*lane +: 4];
      access.returned = logged_data[item.id][32*lane +: 32];
      return access;
    endfunction

    // Search every interleaving of the two units' lists in order_list for
    // one that explains each returned value and ends at the final word.
    // Stores fit anywhere, so the search branches at them.
    function bit order_from(int i, int j, logic [31:0] value, logic [31:0] final_value);
      for (int unit = 0; unit < 2; unit++) begin
        access_t access;
        logic [31:0] next_value;
        int index;
        index = unit == NEAR ? i : j;
        if (index >= order_list[unit].size())
          continue;
        access = order_list[unit][index];
        if (access.op != OP_STORE && access.returned !== value)
          continue;
        case (access.op)
          OP_STORE: next_value = merge_bytes(value, access.operand, access.enables);
          OP_ADD: next_value = int_add(value, access.operand);
          OP_FADD: next_value = fp32_add(value, access.operand);
          default: next_value = value;
        endcase
        if (order_from(i + int'(unit == NEAR), j + int'(unit == FAR), next_value, final_value))
          return 1;
      end
      return i == order_list[NEAR].size() && j == order_list[FAR].size() && value === final_value;
    endfunction

    // Latency: single loads, known conflicts, contests, forwarding

    task test_latency();
      latency_single();
      latency_conflicts();
      latency_contest(3'b000);
      latency_contest(3'b010);
      latency_contest(3'b110);
      register_write_checked(4'h0, 32'h0);
      latency_every_bank();
      latency_forwarding();
    endtask

    task latency_single();
      note("single requests without contention");
      for (int unit = 0; unit < 2; unit++) begin
        for (int trial = 0; trial < 6; trial++) begin
          item_t item;
          int row;
          item = new_item();
          row = random_row();
          for (int lane = 0; lane < LANES; lane++) begin
            case (trial)
              0: if (lane == 3) set_lane(item, lane, OP_LOAD, bank_address(random_below(32), row), '0, '0);
              1: set_lane(item, lane, OP_LOAD, bank_address(4 * lane + 1, random_row()), '0, '0);
              2: set_lane(item, lane, OP_LOAD, bank_address(17, row), '0, '0);
              3: set_lane(item, lane, OP_LOAD, bank_address(31 - lane, row), '0, '0);
              4: if (lane % 2 == 1) set_lane(item, lane, OP_LOAD, bank_address(lane, row), '0, '0);
              default: ;
            endcase
          end
          item.expect_latency = LOAD_LATENCY;
          send(unit, item);
          wait_idle("single request");
        end
      end

      // Both units at once, apart and on one word
      for (int trial = 0; trial < 4; trial++) begin
        item_t near_item;
        item_t far_item;
        int start;
        int row;
        start = window + 6;
        row = random_row();
        near_item = new_item();
        far_item = new_item();
        for (int lane = 0; lane < LANES; lane++) begin
          if (trial < 2) begin
            set_lane(near_item, lane, OP_LOAD, bank_address(lane + 8 * trial, row), '0, '0);
            set_lane(far_item, lane, OP_LOAD, bank_address(lane + 16 + 8 * trial, row), '0, '0);
          end else begin
            set_lane(near_item, lane, OP_LOAD, bank_address(lane, row), '0, '0);
            set_lane(far_item, lane, OP_LOAD, bank_address(7 - lane, row), '0, '0);
          end
        end
        near_item.not_before = start;
        far_item.not_before = start;
        near_item.expect_latency = LOAD_LATENCY;
        far_item.expect_latency = LOAD_LATENCY;
        send(NEAR, near_item);
        send(FAR, far_item);
        wait_idle("loads from both units");
      end
    endtask

    // A request whose n lanes need n accesses of one bank is answered
    // after n offers, each 4 cycles after the one before
    task latency_conflicts();
      note("requests with a known number of conflicts");
      for (int unit = 0; unit < 2; unit++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int n = 2; n <= 8; n++) begin
            item_t item;
            int bank;
            int row;
            bank = random_below(32);
            row = random_below(WORK_ROWS - 8);
            if ((kind == 3 && n > 4) || (kind != 0 && n % 2 == 1))
              continue;
            item = new_item();
            for (int lane = 0; lane < n; lane++) begin
              case (kind)
                0: set_lane(item, lane, OP_LOAD, bank_address(bank, work_row(row + lane)), '0, '0);
                1: set_lane(item, lane, OP_STORE, bank_address(bank, work_row(row + lane)), random32(), 4'hf);
                2: set_lane(item, lane, lane % 2 ? OP_FADD : OP_ADD, bank_address(bank, work_row(row + lane)),
                            lane % 2 ? random_float() : random32(), '0);
                default: set_lane(item, lane, OP_ADD, bank_address(bank, work_row(row)), random32(), '0);
              endcase
            end
            item.expect_latency = LOAD_LATENCY + RETRY_CYCLES * (n - 1);
            send(unit, item);
            wait_idle("conflicts");
          end
        end
      end

      // Two banks in one request: the busier bank decides
      for (int unit = 0; unit < 2; unit++) begin
        item_t item;
        item = new_item();
        for (int lane = 0; lane < LANES; lane++)
          set_lane(item, lane, OP_LOAD, bank_address(lane < 5 ? 9 : 22, work_row(10 + lane)), '0, '0);
        item.expect_latency = LOAD_LATENCY + RETRY_CYCLES * 4;
        send(unit, item);
        wait_idle("two banks");
      end
    endtask

    // One lane of each unit on one bank in the same cycle: the loser is
    // answered 4 cycles after the winner; the winner follows the priority.
    // Pairs go to every bank 6 cycles apart, so that a re-offer never
    // delays the next pair.
    task latency_contest(logic [2:0] control);
      int winner [32];
      int first_winner [32];
      note($sformatf("contests between the units at every bank, LDS_CONTROL %03b", control));
      register_write_checked(4'h0, {29'b0, control});
      for (int round = 0; round < 2; round++) begin
        item_t near_items [32];
        item_t far_items [32];
        int start;
        start = window + 6;
        for (int bank = 0; bank < 32; bank++) begin
          near_items[bank] = one_lane(OP_LOAD, bank_address(bank, work_row(4 + round)), '0, '0);
          far_items[bank] = one_lane(OP_LOAD, bank_address(bank, work_row(40 + round)), '0, '0);
          near_items[bank].not_before = start + 6 * bank;
          far_items[bank].not_before = start + 6 * bank;
          send(NEAR, near_items[bank]);
          send(FAR, far_items[bank]);
        end
        wait_idle("contest");
        for (int bank = 0; bank < 32; bank++) begin
          int near_latency;
          int far_latency;
          int expected;
          near_latency = latency_of[near_items[bank].id];
          far_latency = latency_of[far_items[bank].id];
          if (near_latency == LOAD_LATENCY && far_latency == LOAD_LATENCY + RETRY_CYCLES)
            winner[bank] = NEAR;
          else if (far_latency == LOAD_LATENCY && near_latency == LOAD_LATENCY + RETRY_CYCLES)
            winner[bank] = FAR;
          else begin
            fail($sformatf("contest at bank %0d: latencies near %0d far %0d, expected 7 and 11 in some order",
                           bank, near_latency, far_latency));
            continue;
          end
          if (round == 0)
            first_winner[bank] = winner[bank];
          if (control[1])
            expected = control[2] ? FAR : NEAR;
          else
            expected = round == 0 ? winner[bank] : 1 - first_winner[bank];
          if (winner[bank] != expected)
            fail($sformatf("contest at bank %0d, round %0d: %s won, expected %s", bank, round,
                           unit_name(winner[bank]), unit_name(expected)));
        end
      end

      // Loads of one word from both units are granted together
      for (int bank = 0; bank < 32; bank++) begin
        item_t near_item;
        item_t far_item;
        near_item = one_lane(OP_LOAD, bank_address(bank, work_row(20)), '0, '0);
        far_item = one_lane(OP_LOAD, bank_address(bank, work_row(20)), '0, '0);
        near_item.not_before = window + 6 + 2 * bank;
        far_item.not_before = near_item.not_before;
        near_item.expect_latency = LOAD_LATENCY;
        far_item.expect_latency = LOAD_LATENCY;
        send(NEAR, near_item);
        send(FAR, far_item);
      end
      wait_idle("shared load");
    endtask

    // Requests whose outcome at every bank follows from the pick and
    // reservation rules alone
    task latency_every_bank();
      int start;

      note("one word loaded by all 8 lanes, at every bank");
      start = window + 6;
      for (int bank = 0; bank < 32; bank++) begin
        for (int unit = 0; unit < 2; unit++) begin
          item_t item;
          logic [15:0] address;
          item = new_item();
          address = bank_address((bank + 16 * unit) % 32, random_row());
          for (int lane = 0; lane < LANES; lane++)
            set_lane(item, lane, OP_LOAD, address, '0, '0);
          item.not_before = start + bank;
          item.expect_latency = LOAD_LATENCY;
          send(unit, item);
        end
      end
      wait_idle("one word in all lanes");

      // The loads share the first access and the merged stores take the
      // second, 4 cycles later
      note("loads and stores of one request to one word, at every bank");
      start = window + 6;
      for (int bank = 0; bank < 32; bank++) begin
        for (int unit = 0; unit < 2; unit++) begin
          item_t item;
          logic [15:0] address;
          item = new_item();
          address = bank_address((bank + 16 * unit) % 32, random_row());
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane % 2 == 0)
              set_lane(item, lane, OP_LOAD, address, '0, '0);
            else
              set_lane(item, lane, OP_STORE, address, random32(), 4'(random32()));
          end
          item.not_before = start + 5 * bank;
          item.expect_latency = LOAD_LATENCY + RETRY_CYCLES;
          send(unit, item);
        end
      end
      wait_idle("loads and stores on one word");

      // Banks that differ in one bit, on one row, never share an access
      note("lanes on banks that differ in single bits, on one row");
      start = window + 6;
      for (int base = 0; base < 32; base++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          for (int unit = 0; unit < 2; unit++) begin
            item_t item;
            int row;
            int first;
            item = new_item();
            row = random_row();
            first = pattern == 0 ? base ^ (16 * unit) : base ^ unit;
            for (int lane = 0; lane < LANES; lane++)
              set_lane(item, lane, OP_LOAD, bank_address(pattern == 0 ? first ^ lane : first ^ (lane << 2), row), '0,
                       '0);
            item.not_before = start + 2 * base + pattern;
            item.expect_latency = LOAD_LATENCY;
            send(unit, item);
          end
        end
      end
      wait_idle("single-bit banks");

      // A store one cycle after an atomic to its bank meets the hazard
      // only if it is partial and to the same word; then it comes back 4
      // cycles later. Those pairs are 6 cycles apart, so that the re-offer
      // meets no new request and the next atomic's answer need not wait
      // for the store's; the others are 3 cycles apart. A bank sees a pair
      // only every 32 pairs, so its write buffer is never full. Every bank
      // and lane position is used.
      note("stores one cycle after an atomic to their bank");
      start = window + 6;
      for (int k = 0; k < 768; k++) begin
        for (int unit = 0; unit < 2; unit++) begin
          item_t atomic;
          item_t store;
          int bank;
          int kind;
          int row;
          logic [15:0] address;
          kind = k / 256;
          bank = (k % 32 + 16 * unit) % 32;
          row = 2 * random_below(WORK_ROWS / 2);
          address = bank_address(bank, work_row(row));
          atomic = one_lane(k % 2 == 0 ? OP_FADD : OP_ADD, address, k % 2 == 0 ? random_float() : random32(), '0);
          store = new_item();
          set_lane(store, (k / 32) % 8, OP_STORE, kind == 0 ? bank_address(bank, work_row(row + 1)) : address, random32(),
                   kind == 1 ? 4'hf : 4'(1 + random_below(14)));
          atomic.not_before = start + (kind < 2 ? 3 * k : 1536 + 6 * (k - 512));
          store.not_before = atomic.not_before + 1;
          atomic.expect_latency = LOAD_LATENCY;
          store.expect_latency = kind == 2 ? LOAD_LATENCY + RETRY_CYCLES : LOAD_LATENCY;
          send(unit, atomic);
          send(unit, store);
        end
      end
      wait_idle("stores after atomics");

      // Two store lanes of one request that together cover the word are a
      // full store, and meet no hazard one cycle after an atomic to it.
      // Every pair of lanes is used in every partition, each lane of the
      // pair taking byte 1 in turn.
      note("two-lane full stores one cycle after an atomic to their word");
      start = window + 6;
      for (int k = 0; k < 448; k++) begin
        for (int unit = 0; unit < 2; unit++) begin
          item_t atomic;
          item_t store;
          logic [15:0] address;
          int pair;
          int first;
          int second;
          int bank;
          pair = k % 28;
          first = 0;
          second = pair;
          while (second >= 7 - first) begin
            second -= 7 - first;
            first++;
          end
          second += first + 1;
          bank = (4 * ((k / 28) % 8) + pair % 4) ^ (16 * unit);
          address = bank_address(bank, random_row());
          atomic = one_lane(OP_ADD, address, random32(), '0);
          store = new_item();
          set_lane(store, first, OP_STORE, address, random32(), k / 224 == 0 ? 4'h2 : 4'hd);
          set_lane(store, second, OP_STORE, address, random32(), k / 224 == 0 ? 4'hd : 4'h2);
          atomic.not_before = start + 3 * k;
          store.not_before = start + 3 * k + 1;
          atomic.expect_latency = LOAD_LATENCY;
          store.expect_latency = LOAD_LATENCY;
          send(unit, atomic);
          send(unit, store);
        end
      end
      wait_idle("two-lane full stores");

      // Every near lane meets every far lane at some bank: on one row
      // they share the read, on different rows one of them loses once
      note("near and far lanes meeting at every bank, lane by lane");
      start = window + 6;
      for (int group = 0; group < 4; group++) begin
        for (int rotation = 0; rotation < 8; rotation++) begin
          for (int same = 0; same < 2; same++) begin
            item_t near_item;
            item_t far_item;
            int near_row;
            int far_row;
            int index;
            near_row = unit_row(NEAR);
            far_row = same ? near_row : unit_row(FAR);
            near_item = new_item();
            far_item = new_item();
            for (int lane = 0; lane < LANES; lane++) begin
              set_lane(near_item, lane, OP_LOAD, bank_address(8 * group + lane, near_row), '0, '0);
              set_lane(far_item, lane, OP_LOAD, bank_address(8 * group + (lane + rotation) % 8, far_row), '0, '0);
            end
            index = 16 * group + 2 * rotation + same;
            near_item.not_before = start + 6 * index;
            far_item.not_before = start + 6 * index;
            if (same) begin
              near_item.expect_latency = LOAD_LATENCY;
              far_item.expect_latency = LOAD_LATENCY;
            end else begin
              near_item.max_latency = LOAD_LATENCY + RETRY_CYCLES;
              far_item.max_latency = LOAD_LATENCY + RETRY_CYCLES;
            end
            send(NEAR, near_item);
            send(FAR, far_item);
          end
        end
      end
      wait_idle("lanes meeting");

      // The hazard reserves the bank: unit A's atomic to X, unit B's
      // atomic to X one cycle later, then B's load at the neighbouring
      // bank, then A's load of another word of X's bank. B's atomic meets
      // the hazard and reserves, and B's other request does not end the
      // reservation, so A's load waits for B's atomic: 7, 11 and 11
      // cycles, and B's load waits for B's atomic to be answered.
      note("hazard reservations at every bank");
      start = window + 6;
      for (int bank = 0; bank < 32; bank++) begin
        for (int first = 0; first < 2; first++) begin
          item_t atomic;
          item_t hazard;
          item_t other;
          item_t load;
          logic [15:0] address;
          int at;
          address = bank_address(bank, unit_row(first));
          atomic = one_lane(OP_ADD, address, random32(), '0);
          hazard = one_lane(OP_ADD, address, random32(), '0);
          other = one_lane(OP_LOAD, bank_address(bank ^ 1, random_row()), '0, '0);
          load = one_lane(OP_LOAD, bank_address(bank, unit_row(1 - first)), '0, '0);
          at = start + 16 * bank + 8 * first;
          atomic.not_before = at;
          hazard.not_before = at + 1;
          other.not_before = at + 2;
          load.not_before = at + 3;
          atomic.expect_latency = LOAD_LATENCY;
          hazard.expect_latency = LOAD_LATENCY + RETRY_CYCLES;
          other.max_latency = LOAD_LATENCY + RETRY_CYCLES;
          load.expect_latency = LOAD_LATENCY + RETRY_CYCLES;
          send(first, atomic);
          send(1 - first, hazard);
          send(1 - first, other);
          send(first, load);
        end
      end
      wait_idle("hazard reservations");

      // The loser of a contest reserves: one cycle later both units load
      // a third word of the bank, and neither load is taken until the
      // loser's lane has been granted; then they share one read
      note("contest reservations at every bank");
      start = window + 6;
      for (int bank = 0; bank < 32; bank++) begin
        item_t near_item;
        item_t far_item;
        item_t near_next;
        item_t far_next;
        int row;
        int at;
        row = 2 * random_below(WORK_ROWS / 2);
        near_item = one_lane(OP_LOAD, bank_address(bank, work_row(row)), '0, '0);
        far_item = one_lane(OP_LOAD, bank_address(bank, unit_row(FAR)), '0, '0);
        near_next = one_lane(OP_LOAD, bank_address(bank, work_row(row ^ 2)), '0, '0);
        far_next = one_lane(OP_LOAD, bank_address(bank, work_row(row ^ 2)), '0, '0);
        at = start + 8 * bank;
        near_item.not_before = at;
        far_item.not_before = at;
        near_next.not_before = at + 1;
        far_next.not_before = at + 1;
        near_item.max_latency = LOAD_LATENCY + RETRY_CYCLES;
        far_item.max_latency = LOAD_LATENCY + RETRY_CYCLES;
        near_next.expect_latency = LOAD_LATENCY + RETRY_CYCLES;
        far_next.expect_latency = LOAD_LATENCY + RETRY_CYCLES;
        send(NEAR, near_item);
        send(FAR, far_item);
        send(NEAR, near_next);
        send(FAR, far_next);
      end
      wait_idle("contest reservations");
    endtask

    // A load after an atomic or a partial store to its word is served
    // from the forwarded word without a retry
    task latency_forwarding();
      note("loads after an atomic or a partial store to the same word");
      for (int unit = 0; unit < 2; unit++) begin
        for (int kind = 0; kind < 3; kind++) begin
          for (int spacing = 1; spacing <= 8; spacing++) begin
            item_t first;
            item_t load;
            logic [15:0] address;
            int start;
            address = bank_address(random_below(32), random_row());
            case (kind)
              0: first = one_lane(OP_ADD, address, random32(), '0);
              1: first = one_lane(OP_FADD, address, random_float(), '0);
              default: first = one_lane(OP_STORE, address, random32(), 4'(1 + random_below(14)));
            endcase
            load = one_lane(OP_LOAD, address, '0, '0);
            start = window + 6;
            first.not_before = start;
            load.not_before = start + spacing;
            load.expect_latency = LOAD_LATENCY;
            send(unit, first);
            send(unit, load);
            wait_idle("forwarding");
          end
        end
      end
    endtask

    // Ordering: merges, same-word atomics, store after atomic, free orders

    task test_ordering();
      model_self_test();
      ordering_merges();
      ordering_merge_groups();
      ordering_atomic_chains();
      ordering_store_after_atomic();
      ordering_hazard_groups();
      settled_pick_order();
      ordering_free_lanes();
      settled_lane_order();
      ordering_float_cases();
    endtask

    // Check the model's adder on the hand-worked sums
    task model_self_test();
      logic [15:0] address;
      int index;
      logic [31:0] saved;
      logic [3:0] saved_known;
      request_t request;
      string message;
      for (int i = 0; i < 15; i++) begin
        logic [31:0] sum;
        sum = fp32_add(float_cases[i][0], float_cases[i][1]);
        if (sum !== float_cases[i][2])
          fail($sformatf("reference model: %08x + %08x gives %08x, expected %08x", float_cases[i][0], float_cases[i][1],
                         sum, float_cases[i][2]));
      end
      if (int_add(32'hffff_ffff, 32'h2) !== 32'h1)
        fail("reference model: integer add does not wrap");

      // Byte stores of one request, each byte from the highest lane
      address = bank_address(3, work_row(7));
      index = index_of(address);
      saved = memory[index];
      saved_known = known[index];
      memory_set(index, 32'h1122_3344);
      request = '0;
      request.lane_valid = 8'b0000_0111;
      request.op = 16'h0015;
      request.addr = {16'h0, 16'h0, 16'h0, 16'h0, 16'h0, address + 16'h2, address + 16'h1, address};
      request.data = {160'h0, 32'hcccc_cccc, 32'hbbbb_bbbb, 32'haaaa_aaaa};
      request.be = 32'h0000_0621;
      if (!check_request(request, '0, message) || memory[index] !== 32'h11cc_ccaa)
        fail($sformatf("reference model: byte merge gives %08x, expected 11ccccaa;%s", memory[index], message));
      memory[index] = saved;
      known[index] = saved_known;
    endtask

    // Byte and halfword stores of one request merge into the word
    task ordering_merges();
      note("byte and halfword array stores");
      for (int unit = 0; unit < 2; unit++) begin
        for (int trial = 0; trial < 6; trial++) begin
          item_t item;
          int bank;
          int row;
          bank = random_below(32);
          row = random_row();
          item = new_item();
          for (int lane = 0; lane < LANES; lane++) begin
            case (trial)
              0: if (lane < 4) set_lane(item, lane, OP_STORE, bank_address(bank, row) + 16'(lane), random32(),
                                        4'h1 << lane);
              1: if (lane < 2) set_lane(item, lane, OP_STORE, bank_address(bank, row) + 16'(2 * lane), random32(),
                                        lane == 0 ? 4'h3 : 4'hc);
              2: set_lane(item, lane, OP_STORE, bank_address(lane < 4 ? bank : (bank + 1) % 32, row) + 16'(lane % 4),
                          random32(), 4'h1 << (lane % 4));
              3: set_lane(item, lane, OP_STORE, bank_address(bank, row), random32(), 4'(random32()));
              4: if (lane < 3) set_lane(item, lane, OP_STORE, bank_address(bank, row), random32(),
                                        lane == 0 ? 4'h1 : lane == 1 ? 4'h4 : 4'h2);
              default: if (lane % 2 == 0) set_lane(item, lane, OP_STORE, bank_address(bank, row) + 16'(lane % 4),
                                                   random32(), lane < 4 ? 4'h3 : 4'hc);
            endcase
          end
          item.expect_latency = LOAD_LATENCY;
          send(unit, item);
          send(unit, one_lane(OP_LOAD, bank_address(bank, row), '0, '0));
          if (trial == 2)
            send(unit, one_lane(OP_LOAD, bank_address((bank + 1) % 32, row), '0, '0));
          wait_idle("merges");
        end
      end
    endtask

    // Store groups from every first lane to lane 7, at every partition.
    // The first lane alone enables byte 1, and the later lanes take bytes
    // 0, 2 and 3 in turn. Byte 1 of the word takes a new value at each
    // store, so that a byte enable lost from a merge leaves a wrong byte.
    // Each step sends all its requests before the next step starts, so no
    // group meets the hazard of its own word's first store.
    task ordering_merge_groups();
      logic [3:0] later_enables [3] = '{4'h1, 4'h4, 4'h8};
      logic [15:0] addresses [$];
      logic [7:0] filled_bytes [$];
      note("store groups from every first lane at every partition");

      // Set each word
      for (int first = 0; first < LANES; first++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          for (int unit = 0; unit < 2; unit++) begin
            logic [15:0] address;
            logic [31:0] old_word;
            address = bank_address(4 * partition + first % 4, work_row(2 * first + unit));
            addresses.push_back(address);
            filled_bytes.push_back(memory[index_of(address)][15:8]);
            old_word = random32();
            old_word[15:8] = filled_bytes[$] ^ 8'h55;
            send(unit, one_lane(OP_STORE, address, old_word, 4'hf));
          end
        end
      end
      wait_idle("store groups");

      // Merge a group into each
      for (int first = 0; first < LANES; first++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          for (int unit = 0; unit < 2; unit++) begin
            item_t item;
            int position;
            logic [31:0] data;
            position = 2 * (PARTITIONS * first + partition) + unit;
            item = new_item();
            for (int lane = first; lane < LANES; lane++) begin
              data = random32();
              if (lane == first) begin
                data[15:8] = filled_bytes[position] ^ 8'haa;
                set_lane(item, lane, OP_STORE, addresses[position], data, 4'h2);
              end else begin
                set_lane(item, lane, OP_STORE, addresses[position], data, later_enables[(lane - first - 1) % 3]);
              end
            end
            send(unit, item);
          end
        end
      end
      wait_idle("store groups");

      // Load each word
      for (int position = 0; position < addresses.size(); position++)
        send(position % 2, one_lane(OP_LOAD, addresses[position], '0, '0));
      wait_idle("store groups");
    endtask

    // Same-word atomics at 1 to 4 cycles apart, every value checked
    task ordering_atomic_chains();
      note("same-word atomic chains");
      for (int unit = 0; unit < 2; unit++) begin
        for (int spacing = 1; spacing <= 4; spacing++) begin
          for (int kind = 0; kind < 2; kind++) begin
            logic [15:0] address;
            int start;
            address = bank_address(random_below(32), random_row());
            start = window + 6;
            for (int i = 0; i < 8; i++) begin
              item_t item;
              item = one_lane(kind == 0 ? OP_ADD : OP_FADD, address, kind == 0 ? random32() : random_float(), '0);
              item.not_before = start + spacing * i;
              send(unit, item);
            end
            send(unit, one_lane(OP_LOAD, address, '0, '0));
            wait_idle("atomic chain");
          end
        end
      end

      // Both units on one word, alternating every cycle and every 2 cycles
      for (int spacing = 1; spacing <= 2; spacing++) begin
        item_t near_items [$];
        item_t far_items [$];
        logic [15:0] address;
        logic [31:0] start_value;
        logic [31:0] final_value;
        item_t check;
        int start;
        address = bank_address(random_below(32), random_row());
        start_value = random32();
        poke(address, start_value);
        start = window + 6;
        for (int i = 0; i < 6; i++) begin
          item_t item;
          item = one_lane(OP_ADD, address, random32() | 32'h1, '0);
          item.mode = CHECK_LOG;
          item.not_before = start + 2 * spacing * i;
          near_items.push_back(item);
          send(NEAR, item);
          item = one_lane(OP_ADD, address, random32() | 32'h1, '0);
          item.mode = CHECK_LOG;
          item.not_before = start + 2 * spacing * i + spacing;
          far_items.push_back(item);
          send(FAR, item);
        end
        check = one_lane(OP_LOAD, address, '0, '0);
        check.mode = CHECK_LOG;
        wait_idle("shared atomic chain");
        send(NEAR, check);
        wait_idle("shared atomic chain");
        if (!serial_order_exists(start_value, near_items, far_items, final_value))
          fail($sformatf("near and far atomics on %04x, %0d cycles apart: no serial order explains the values",
                         address, spacing));
        else if (logged_data[check.id][31:0] !== final_value)
          fail($sformatf("near and far atomics on %04x: word ends %08x, the serial order gives %08x", address,
                         logged_data[check.id][31:0], final_value));
        memory_set(index_of(address), logged_data[check.id][31:0]);
      end
    endtask

    // A store picked one cycle after an atomic to its word takes effect
    // after it, so the word ends as the store left it
    task ordering_store_after_atomic();
      note("store one cycle after an atomic to the same word");
      for (int unit = 0; unit < 2; unit++) begin
        for (int kind = 0; kind < 4; kind++) begin
          item_t atomic;
          item_t store;
          logic [15:0] address;
          int start;
          address = bank_address(random_below(32), random_row());
          atomic = one_lane(kind % 2 == 0 ? OP_ADD : OP_FADD, address, kind % 2 == 0 ? random32() : random_float(),
                            '0);
          store = one_lane(OP_STORE, address, random32(), kind < 2 ? 4'hf : 4'h6);
          start = window + 6;
          atomic.not_before = start;
          store.not_before = start + 1;
          send(unit, atomic);
          send(unit, store);
          for (int i = 1; i <= 8; i++) begin
            item_t load;
            load = one_lane(OP_LOAD, address, '0, '0);
            load.not_before = start + 1 + i;
            send(unit, load);
          end
          wait_idle("store after atomic");
        end
      end

      // Near atomic and far store one cycle later: either order, never a lost value
      for (int trial = 0; trial < 4; trial++) begin
        item_t atomic;
        item_t store;
        item_t check;
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] store_value;
        logic [31:0] returned;
        logic [31:0] final_value;
        int start;
        address = bank_address(random_below(32), random_row());
        old_value = random32();
        poke(address, old_value);
        store_value = random32();
        atomic = one_lane(OP_ADD, address, random32() | 32'h1, '0);
        store = one_lane(OP_STORE, address, store_value, 4'hf);
        atomic.mode = CHECK_LOG;
        store.mode = CHECK_LOG;
        start = window + 6;
        atomic.not_before = start;
        store.not_before = start + 1;
        send(trial % 2 == 0 ? NEAR : FAR, atomic);
        send(trial % 2 == 0 ? FAR : NEAR, store);
        wait_idle("cross-unit store after atomic");
        check = one_lane(OP_LOAD, address, '0, '0);
        check.mode = CHECK_LOG;
        send(NEAR, check);
        wait_idle("cross-unit store after atomic");
        returned = logged_data[atomic.id][31:0];
        final_value = logged_data[check.id][31:0];
        if (logged_data[store.id] !== '0)
          fail("store returned data");
        if (!((returned === old_value && final_value === store_value) ||
              (returned === store_value && final_value === store_value + atomic.request.data[31:0])))
          fail($sformatf("atomic then store across units on %04x: atomic returned %08x, word ends %08x %s",
                         address, returned, final_value,
                         $sformatf("(before %08x, store %08x)", old_value, store_value)));
        memory_set(index_of(address), final_value);
      end
    endtask

    // Store groups one cycle after a read-modify-write to their word. A
    // group meets the hazard as a whole, decided by its merged enables, so
    // either every lane of it is refused and offered again 4 cycles later,
    // or the group is granted at its first offer. Each case names the
    // lanes of the second request and whether it meets the hazard.
    function void hazard_case(int number, inout item_t item, input logic [15:0] word, input logic [15:0] other_row,
                              input logic [15:0] partner, output bit hazard, output string name);
      case (number)
        0: begin
          name = "byte stores merging to a partial word";
          set_lane(item, 0, OP_STORE, word, random32(), 4'h1);
          set_lane(item, 1, OP_STORE, word, random32(), 4'h4);
          set_lane(item, 2, OP_STORE, word, random32(), 4'h2);
          hazard = 1;
        end
        1: begin
          name = "byte stores merging to a full word";
          for (int lane = 0; lane < 4; lane++)
            set_lane(item, lane, OP_STORE, word, random32(), 4'h1 << lane);
          hazard = 0;
        end
        2: begin
          name = "halfword winner merging with a full-word lane";
          set_lane(item, 0, OP_STORE, word, random32(), 4'h3);
          set_lane(item, 5, OP_STORE, word, random32(), 4'hf);
          hazard = 0;
        end
        3: begin
          name = "full-word winner merging with a halfword lane";
          set_lane(item, 1, OP_STORE, word, random32(), 4'hf);
          set_lane(item, 2, OP_STORE, word, random32(), 4'hc);
          hazard = 0;
        end
        4: begin
          name = "store without enables merging with a byte store";
          set_lane(item, 0, OP_STORE, word, random32(), 4'h0);
          set_lane(item, 3, OP_STORE, word, random32(), 4'h4);
          hazard = 1;
        end
        5: begin
          name = "store without enables alone";
          set_lane(item, 0, OP_STORE, word, random32(), 4'h0);
          hazard = 0;
        end
        6: begin
          name = "load winner beside a partial store group";
          set_lane(item, 0, OP_LOAD, word, '0, '0);
          set_lane(item, 1, OP_STORE, word, random32(), 4'h3);
          set_lane(item, 2, OP_STORE, word, random32(), 4'h8);
          hazard = 1;
        end
        7: begin
          name = "partial store group on another row of the bank";
          set_lane(item, 0, OP_STORE, other_row, random32(), 4'h1);
          set_lane(item, 1, OP_STORE, other_row, random32(), 4'h2);
          hazard = 0;
        end
        8: begin
          name = "partial store groups on one row of two banks";
          set_lane(item, 0, OP_STORE, partner, random32(), 4'h4);
          set_lane(item, 1, OP_STORE, partner, random32(), 4'h8);
          set_lane(item, 2, OP_STORE, word, random32(), 4'h1);
          set_lane(item, 3, OP_STORE, word, random32(), 4'h2);
          hazard = 1;
        end
        9: begin
          name = "atomic";
          set_lane(item, 4, OP_ADD, word, random32(), '0);
          hazard = 1;
        end
        default: begin
          name = "load";
          set_lane(item, 0, OP_LOAD, word, '0, '0);
          hazard = 0;
        end
      endcase
    endfunction

    task ordering_hazard_groups();
      note("store groups one cycle after a read-modify-write to their word");
      for (int number = 0; number < 11; number++) begin
        for (int pairing = 0; pairing < 3; pairing++) begin
          item_t first;
          item_t second;
          int first_unit;
          int second_unit;
          int bank;
          int row;
          logic [15:0] word;
          bit hazard;
          string name;
          int start;

          // Lead with an atomic or a partial store, then the case one cycle later
          first_unit = pairing == 1 ? FAR : NEAR;
          second_unit = pairing == 0 ? NEAR : FAR;
          bank = random_below(32);
          row = random_below(WORK_ROWS - 1);
          word = bank_address(bank, work_row(row));
          case ((number + pairing) % 3)
            0: first = one_lane(OP_ADD, word, random32(), '0);
            1: first = one_lane(OP_FADD, word, random_float(), '0);
            default: first = one_lane(OP_STORE, word, random32(), 4'(1 + random_below(14)));
          endcase
          second = new_item();
          hazard_case(number, second, word, bank_address(bank, work_row(row + 1)), bank_address(bank ^ 1, work_row(row)),
                      hazard, name);
          start = window + 6;
          first.not_before = start;
          second.not_before = start + 1;
          first.expect_latency = LOAD_LATENCY;
          second.expect_latency = LOAD_LATENCY + (hazard ? RETRY_CYCLES : 0);
          send(first_unit, first);
          send(second_unit, second);
          send(second_unit, one_lane(OP_LOAD, word, '0, '0));
          wait_idle("hazard");
          if (accepted_at[second.id] != accepted_at[first.id] + 1)
            fail($sformatf("hazard, %s: accepted %0d cycles after the %s lead, not 1, so the case was not run", name,
                           accepted_at[second.id] - accepted_at[first.id], unit_name(first_unit)));
          if (latency_of[second.id] != second.expect_latency)
            fail($sformatf("hazard, %s after a %s lead at bank %0d: %s request %s", name, unit_name(first_unit), bank,
                           unit_name(second_unit), hazard ? "should meet the hazard as a whole" :
                                                            "should be granted at its first offer"));
        end
      end
    endtask

    // Settled case, pick order on one word: with X = 10, an atomic +1 to X
    // and a full-word store of 100 to X accepted in the next cycle leave
    // the atomic returning 10 and every later load 100
    task settled_pick_order();
      note("settled case: atomic then full-word store to one word in the next cycle");
      for (int unit = 0; unit < 2; unit++) begin
        item_t atomic;
        item_t store;
        item_t loads [$];
        logic [15:0] address;
        int start;
        address = bank_address(random_below(32), random_row());
        poke(address, 32'd10);
        atomic = one_lane(OP_ADD, address, 32'd1, '0);
        store = one_lane(OP_STORE, address, 32'd100, 4'hf);
        atomic.mode = CHECK_LOG;
        store.mode = CHECK_LOG;
        start = window + 6;
        atomic.not_before = start;
        store.not_before = start + 1;
        send(unit, atomic);
        send(unit, store);
        for (int i = 1; i <= 6; i++) begin
          item_t load;
          load = one_lane(OP_LOAD, address, '0, '0);
          load.mode = CHECK_LOG;
          load.not_before = start + 1 + i;
          loads.push_back(load);
          send(unit, load);
        end
        wait_idle("pick order");
        memory_set(index_of(address), 32'd100);
        if (!logged_data.exists(atomic.id) || !logged_data.exists(store.id)) begin
          fail("pick order: atomic or store not answered");
          continue;
        end
        if (accepted_at[store.id] != accepted_at[atomic.id] + 1)
          fail($sformatf("pick order, %s unit: store accepted %0d cycles after the atomic, so the case was not run",
                         unit_name(unit), accepted_at[store.id] - accepted_at[atomic.id]));
        if (logged_data[atomic.id] !== 256'd10)
          fail($sformatf("pick order, %s unit: atomic +1 on 10 returned %08x, expected 0000000a",
                         unit_name(unit), logged_data[atomic.id][31:0]));
        if (logged_data[store.id] !== '0)
          fail($sformatf("pick order, %s unit: store returned %08x", unit_name(unit), logged_data[store.id][31:0]));
        foreach (loads[i]) begin
          if (logged_data[loads[i].id] !== 256'd100)
            fail($sformatf("pick order, %s unit: load %0d cycles after the store returned %08x, expected 00000064",
                           unit_name(unit), i + 1, logged_data[loads[i].id][31:0]));
        end
      end
    endtask

    // Lanes of one request on one word: any serial order is accepted
    task ordering_free_lanes();
      note("lanes of one request on one word");
      for (int unit = 0; unit < 2; unit++) begin
        for (int trial = 0; trial < 8; trial++) begin
          item_t item;
          logic [15:0] address;
          address = bank_address(random_below(32), random_row());
          item = new_item();
          case (trial)
            0: begin
              set_lane(item, 0, OP_ADD, address, random32(), '0);
              set_lane(item, 1, OP_STORE, address, random32(), 4'hf);
            end
            1: begin
              set_lane(item, 2, OP_STORE, address, random32(), 4'hf);
              set_lane(item, 5, OP_FADD, address, random_float(), '0);
            end
            2: begin
              set_lane(item, 0, OP_ADD, address, random32(), '0);
              set_lane(item, 1, OP_ADD, address, random32(), '0);
            end
            3: begin
              set_lane(item, 0, OP_LOAD, address, '0, '0);
              set_lane(item, 1, OP_STORE, address, random32(), 4'h3);
              set_lane(item, 4, OP_LOAD, address, '0, '0);
            end
            4: begin
              set_lane(item, 3, OP_ADD, address, random32(), '0);
              set_lane(item, 6, OP_LOAD, address, '0, '0);
            end
            5: begin
              set_lane(item, 0, OP_FADD, address, random_float(), '0);
              set_lane(item, 1, OP_ADD, address, random32(), '0);
              set_lane(item, 2, OP_STORE, address, random32(), 4'h9);
              set_lane(item, 7, OP_STORE, address, random32(), 4'h2);
            end
            6: begin
              set_lane(item, 1, OP_STORE, address, random32(), 4'h1);
              set_lane(item, 2, OP_ADD, address, random32(), '0);
              set_lane(item, 3, OP_LOAD, address, '0, '0);
              set_lane(item, 4, OP_ADD, address, random32(), '0);
            end
            default: begin
              for (int lane = 0; lane < LANES; lane++)
                set_lane(item, lane, lane % 2 ? OP_STORE : OP_LOAD, bank_address(random_below(32), work_row(33)),
                         random32(), 4'(random32()));
              set_lane(item, 7, OP_ADD, address, random32(), '0);
              set_lane(item, 6, OP_STORE, address, random32(), 4'hf);
            end
          endcase
          send(unit, item);
          send(unit, one_lane(OP_LOAD, address, '0, '0));
          wait_idle("free lanes");
        end
      end
    endtask

    // Settled case, lane order within a request: with X = 0, one request
    // adds 1 to X in lane 0 and stores 100 to X in lane 1. Either order is
    // allowed, so the atomic returns 0 and X ends 100, or it returns 100
    // and X ends 101. A lone atomic of 0 by the other unit one cycle before
    // meets the hazard with lane 0, and must fit the same serial order.
    task settled_lane_order();
      note("settled case: atomic and store lanes of one request on one word");
      for (int trial = 0; trial < 4; trial++) begin
        int unit;
        int other;
        bit with_other;
        item_t item;
        item_t earlier;
        item_t check;
        logic [15:0] address;
        logic [31:0] returned;
        logic [31:0] other_returned;
        logic [31:0] final_value;
        int start;
        unit = trial % 2;
        other = 1 - unit;
        with_other = trial >= 2;
        address = bank_address(random_below(32), random_row());
        poke(address, 32'd0);
        item = new_item();
        set_lane(item, 0, OP_ADD, address, 32'd1, '0);
        set_lane(item, 1, OP_STORE, address, 32'd100, 4'hf);
        item.mode = CHECK_LOG;
        start = window + 6;
        item.not_before = start;
        if (with_other) begin
          earlier = one_lane(OP_ADD, address, 32'd0, '0);
          earlier.mode = CHECK_LOG;
          earlier.not_before = start - 1;
          send(other, earlier);
        end
        send(unit, item);
        wait_idle("lane order");
        check = one_lane(OP_LOAD, address, '0, '0);
        check.mode = CHECK_LOG;
        send(unit, check);
        wait_idle("lane order");
        if (!logged_data.exists(item.id) || !logged_data.exists(check.id) ||
            (with_other && !logged_data.exists(earlier.id))) begin
          fail("lane order: a request was not answered");
          continue;
        end
        returned = logged_data[item.id][31:0];
        final_value = logged_data[check.id][31:0];
        memory_set(index_of(address), final_value);
        note($sformatf("lane order, %s request%s: atomic returned %0d, word ends %0d", unit_name(unit),
                       with_other ? $sformatf(" after a %s atomic of 0", unit_name(other)) : "", returned,
                       final_value));
        if (logged_data[item.id][255:32] !== '0)
          fail($sformatf("lane order: store or invalid lanes returned data %056x", logged_data[item.id][255:32]));
        if (!((returned === 32'd0 && final_value === 32'd100) || (returned === 32'd100 && final_value === 32'd101)))
          fail($sformatf("lane order, %s request: atomic returned %08x and the word ends %08x, expected 0 and 100 or 100 and 101",
                         unit_name(unit), returned, final_value));
        if (with_other) begin
          if (accepted_at[earlier.id] != accepted_at[item.id] - 1)
            fail($sformatf("lane order: the %s atomic was accepted %0d cycles before the request, not 1, so the case was not run",
                           unit_name(other), accepted_at[item.id] - accepted_at[earlier.id]));
          other_returned = logged_data[earlier.id][31:0];
          if (returned === 32'd0 ? !(other_returned inside {32'd0, 32'd1, 32'd100}) :
                                   !(other_returned inside {32'd0, 32'd100, 32'd101}))
            fail($sformatf("lane order: the %s atomic of 0 returned %08x, which no serial order with the request gives",
                           unit_name(other), other_returned));
        end
      end
    endtask

    // FP32 atomics on special values, checked against the model
    task ordering_float_cases();
      logic [31:0] values [12] = '{32'h7fc0_0000, 32'h7f80_0000, 32'hff80_0000, 32'h0000_0001, 32'h8060_0000,
                                   32'h0080_0000, 32'h8080_0000, 32'h7f7f_ffff, 32'h3f80_0000, 32'hbf80_0000,
                                   32'h8000_0000, 32'h0000_0000};
      note("FP32 atomics on special values");
      for (int i = 0; i < 12; i++) begin
        for (int j = 0; j < 12; j++) begin
          item_t item;
          logic [15:0] address;
          address = bank_address((i * 12 + j) % 32, work_row(50 + (i * 12 + j) / 32));
          send(FAR, one_lane(OP_STORE, address, values[i], 4'hf));
          send(FAR, one_lane(OP_FADD, address, values[j], '0));
          send(FAR, one_lane(OP_LOAD, address, '0, '0));
        end
      end
      wait_idle("float cases");

      // Each adder takes the hand-worked sums, 8 banks a request
      note("hand-worked FP32 sums at every bank");
      for (int i = 0; i < 15; i++) begin
        for (int group = 0; group < 4; group++) begin
          item_t store;
          item_t add;
          item_t load;
          int row;
          row = work_row(2 * (i % 16) + group % 2);
          store = new_item();
          add = new_item();
          load = new_item();
          for (int lane = 0; lane < LANES; lane++) begin
            set_lane(store, lane, OP_STORE, bank_address(8 * group + lane, row), float_cases[i][0], 4'hf);
            set_lane(add, lane, OP_FADD, bank_address(8 * group + lane, row), float_cases[i][1], '0);
            set_lane(load, lane, OP_LOAD, bank_address(8 * group + lane, row), '0, '0);
          end
          send(group % 2, store);
          send(group % 2, add);
          send(group % 2, load);
        end
      end
      wait_idle("hand-worked sums");

      // Each mantissa bit alone makes a NaN, in the word or the operand
      note("NaNs with one mantissa bit, at every bank");
      for (int position = 0; position < 23; position++) begin
        for (int group = 0; group < 4; group++) begin
          for (int side = 0; side < 2; side++) begin
            item_t store;
            item_t add;
            item_t load;
            logic [31:0] nan;
            int row;
            nan = {position[0], 8'hff, 23'(1) << position};
            row = work_row(2 * (position % 32) + side);
            store = new_item();
            add = new_item();
            load = new_item();
            for (int lane = 0; lane < LANES; lane++) begin
              set_lane(store, lane, OP_STORE, bank_address(8 * group + lane, row), lane % 2 == side ? nan : 32'h3f80_0000,
                       4'hf);
              set_lane(add, lane, OP_FADD, bank_address(8 * group + lane, row), lane % 2 == side ? 32'h3f80_0000 : nan,
                       '0);
              set_lane(load, lane, OP_LOAD, bank_address(8 * group + lane, row), '0, '0);
            end
            send(group % 2, store);
            send(group % 2, add);
            send(group % 2, load);
          end
        end
      end
      wait_idle("single-bit NaNs");
    endtask

    // Barrier

    task test_barrier();
      int start;
      int released;

      note("single arrivals");
      start = window + 6;
      arrive(NEAR, 0, 1, start);
      arrive(FAR, 1, 1, start + 10);
      arrive(NEAR, 2, 2, start + 20);
      arrive(FAR, 2, 2, start + 20);
      arrive(NEAR, 3, 1, start + 30);
      arrive(FAR, 7, 1, start + 30);
      wait_idle("single arrivals");

      note("32 arrivals at one slot");
      start = window + 6;
      for (int i = 0; i < 16; i++) begin
        arrive(NEAR, 9, 32, start + 3 * i);
        arrive(FAR, 9, 32, start + 2 * i + 1);
      end
      wait_idle("32 arrivals");

      note("every slot, one a cycle, and all slots at once");
      start = window + 6;
      for (int slot = 0; slot < SLOTS; slot++)
        arrive(slot % 2 ? FAR : NEAR, slot, 1, start + slot);
      wait_idle("every slot");
      start = window + 6;
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrive(NEAR, slot, 2, start + slot);
        arrive(FAR, slot, 2, start + 15);
      end
      wait_idle("all slots at once");

      note("random arrivals");
      released = releases_seen;
      barrier_max_count = 6;
      barrier_random = 1'b1;
      wait_windows(600);
      barrier_max_count = 32;
      wait_windows(600);
      barrier_random = 1'b0;
      complete_random_slots();
      wait_idle("random arrivals");
      note($sformatf("%0d releases seen", releases_seen));
      if (releases_seen - released < 50)
        fail($sformatf("only %0d releases in the random arrivals", releases_seen - released));
    endtask

    // Both units' FP32 atomic streams at four phase offsets, the far one
    // two bank groups ahead and 0 to 3 cycles behind. Two cycles behind,
    // both units offer the same 8 banks in every cycle and a loser comes
    // back in the same phase, so each bank serves one atomic in 4 cycles,
    // half the atomic rate. There, and with shared atomic units, neither
    // unit may fall below 40% of the lanes; otherwise each unit's stream
    // is free of conflicts and takes half the rate.
    task test_phases();
      find_atomic_units();
      for (int offset = 0; offset < 4; offset++) begin
        int start;
        int requests;
        int cycles;
        bit contested;
        bit even_split;
        real rate;
        real bound;
        requests = 360;
        start = window + 6;
        contested = offset == 2;
        even_split = !contested && atomic_units == 4;
        bound = contested ? 2.0 * atomic_units : 4.0 * atomic_units;
        for (int k = 0; k < requests; k++) begin
          item_t near_item;
          item_t far_item;
          near_item = new_item();
          far_item = new_item();
          for (int lane = 0; lane < LANES; lane++) begin
            set_lane(near_item, lane, OP_FADD, bank_address(8 * (k % 4) + lane, work_row((k / 4) % 32)),
                     random_float(), '0);
            set_lane(far_item, lane, OP_FADD,
                     bank_address(8 * ((k + 2) % 4) + lane, work_row(32 + ((k + 2) / 4) % 32)), random_float(), '0);
          end
          near_item.not_before = start;
          far_item.not_before = start + offset;
          send(NEAR, near_item);
          send(FAR, far_item);
        end
        measured_lanes[NEAR] = 0;
        measured_lanes[FAR] = 0;
        measure_from = start + STEADY_AFTER;
        measure_to = measure_from + RATE_PERIOD * ((requests - STEADY_AFTER - 20) / RATE_PERIOD);
        cycles = measure_to - measure_from;
        wait_idle("phases");
        rate = real'(measured_lanes[NEAR] + measured_lanes[FAR]) / real'(cycles);
        $display("FIGURE phase%0d_atomic_lanes_per_cycle %0.3f", offset, rate);
        note($sformatf("far stream %0d cycles behind: near %0d, far %0d lanes in %0d cycles", offset,
                       measured_lanes[NEAR], measured_lanes[FAR], cycles));
        if (rate < bound)
          fail($sformatf("atomic streams %0d cycles apart: %0.3f lanes a cycle, below %0.0f", offset, rate, bound));
        for (int unit = 0; unit < 2; unit++) begin
          if (even_split ? measured_lanes[unit] < 8 * cycles :
                           measured_lanes[unit] * 5 < (measured_lanes[NEAR] + measured_lanes[FAR]) * 2)
            fail($sformatf("atomic streams %0d cycles apart: the %s unit gets %0d lanes in %0d cycles", offset,
                           unit_name(unit), measured_lanes[unit], cycles));
        end
        measure_from = 0;
        measure_to = 0;
      end
    endtask

    // Bounded refusal: one unit streams atomics at a bank, and a lone lane
    // of the other unit offered there is refused at most 4 times, so it is
    // answered within 7 + 4 x 4 cycles. The bound holds for the two streams
    // below at every phase of the lone lane against the stream.
    localparam int LONE_LANE_BOUND = LOAD_LATENCY + 4 * RETRY_CYCLES;
    localparam int SELF_RESERVING_BOUND = LOAD_LATENCY + 6 * RETRY_CYCLES;
    int longest_self_reserving;

    task test_starvation();

      // Run the bank-pipeline model's cases first, while the banks still
      // hold their reset state (last reservation by the near unit). Writing
      // PRIORITY_FIXED with PRIORITY_FAR and then clearing it sets the
      // unit that the alternating priority starts from.
      register_write_checked(4'h0, 32'h2);
      register_write_checked(4'h0, 32'h0);
      starvation_two_lanes(10, NEAR);
      register_write_checked(4'h0, 32'h6);
      register_write_checked(4'h0, 32'h0);
      starvation_two_lanes(2, FAR);

      // Run the model's self-reserving case, then sweep the lone atomic's
      // offset against longer streams from both units
      longest_self_reserving = 0;
      starvation_self_reserving(14, FAR, 6, 4);
      for (int lone_unit = 0; lone_unit < 2; lone_unit++) begin
        for (int offset = 2; offset <= 12; offset++)
          starvation_self_reserving(14, lone_unit, offset, 8);
      end
      note($sformatf("lone atomics against self-reserving streams, accepted from +6: longest %0d cycles",
                     longest_self_reserving));

      for (int streamer = 0; streamer < 2; streamer++) begin
        for (int phase = 0; phase < 4; phase++)
          starvation_other_words(streamer, phase, 1'b0);
        starvation_other_words(streamer, 0, 1'b1);
        for (int phase = 0; phase < 4; phase++)
          starvation_one_word(streamer, phase, 1'b0);
        starvation_one_word(streamer, 1, 1'b1);
      end

      // Fixed priority, near and then far: lone atomics keep the 23-cycle bound
      for (int far_first = 0; far_first < 2; far_first++) begin
        note($sformatf("bounded refusal with fixed priority to the %s unit", unit_name(far_first)));
        register_write_checked(4'h0, {29'b0, far_first[0], 2'b10});
        for (int streamer = 0; streamer < 2; streamer++) begin
          for (int phase = 0; phase < 4; phase++)
            starvation_one_word(streamer, phase, 1'b0);
        end
      end
      register_write_checked(4'h0, 32'h0);
    endtask

    // Send one lane to a word at 'offset' cycles after 'start'
    function item_t timed_lane(int unit, int start, int offset, logic [1:0] op, logic [15:0] address,
                               logic [31:0] data);
      item_t item;
      item = one_lane(op, address, data, op == OP_STORE ? 4'hf : 4'h0);
      item.mode = CHECK_LOG;
      item.not_before = start + offset;
      send(unit, item);
      return item;
    endfunction

    // Load the word once the traffic has drained
    task final_word(logic [15:0] address, output logic [31:0] value);
      item_t check;
      check = one_lane(OP_LOAD, address, '0, '0);
      check.mode = CHECK_LOG;
      send(NEAR, check);
      wait_idle("final word");
      value = logged_data[check.id][31:0];
    endtask

    // Check that every access of both units to one word has been
    // accepted at its planned edge, so that the case ran as planned
    function void check_planned(item_t items [$], string what);
      foreach (items[i]) begin
        if (accepted_at.exists(items[i].id) && accepted_at[items[i].id] != items[i].not_before)
          fail($sformatf("%s: request %0d accepted at %0d, planned for %0d, so the case was not run as planned",
                         what, items[i].id, accepted_at[items[i].id], items[i].not_before));
      end
    endfunction

    // A lone atomic against a stream of the other unit that reserves the
    // bank by itself, with fixed priority to the lone unit. The lone unit
    // first sends two atomics at +0 and +1, and the lone one at
    // 'lone_offset'. Each streamed atomic is accepted 5 cycles after the
    // one before, so that the bank offers it in the cycle after it granted
    // the one before, where it meets the hazard and reserves the bank
    // again. The atomic unit partner of the bank stays idle, so the shared
    // unit refuses nothing.
    //
    // The atomic at +1 is refused once and granted at its re-offer, in
    // the cycle after edge +6. An atomic accepted before +6 waits behind
    // it to keep program order and is a single lane only from then, so
    // its bound is counted from +6.
    task starvation_self_reserving(int bank, int lone_unit, int lone_offset, int stream_length);
      int bound;
      int streamer;
      logic [15:0] address;
      logic [31:0] start_value;
      logic [31:0] end_value;
      int start;
      item_t items [2][$];
      item_t lone;
      streamer = 1 - lone_unit;
      address = bank_address(bank, 8'h17);
      start_value = random32();
      poke(address, start_value);
      note($sformatf("bounded refusal: lone %s atomic to %04x at +%0d against %0d self-reserving %s atomics, %s first",
                     unit_name(lone_unit), address, lone_offset, stream_length, unit_name(streamer),
                     unit_name(lone_unit)));
      register_write_checked(4'h0, {29'b0, lone_unit == FAR, 2'b10});
      start = window + 6;
      items[lone_unit].push_back(timed_lane(lone_unit, start, 0, OP_ADD, address, 32'h1));
      items[lone_unit].push_back(timed_lane(lone_unit, start, 1, OP_ADD, address, 32'h1));
      lone = timed_lane(lone_unit, start, lone_offset, OP_ADD, address, 32'h1);
      items[lone_unit].push_back(lone);
      for (int k = 0; k < stream_length; k++)
        items[streamer].push_back(timed_lane(streamer, start, 6 + 5 * k, OP_ADD, address, 32'h1));
      wait_idle("self-reserving stream");
      register_write_checked(4'h0, 32'h0);
      final_word(address, end_value);
      check_planned(items[NEAR], "self-reserving stream");
      check_planned(items[FAR], "self-reserving stream");

      // Report and check every latency and value
      for (int unit = 0; unit < 2; unit++) begin
        foreach (items[unit][i])
          note($sformatf("%s atomic %0d accepted at +%0d: latency %0d, returned %08x", unit_name(unit), i,
                         items[unit][i].not_before - start, latency_of[items[unit][i].id],
                         logged_data[items[unit][i].id][31:0]));
      end
      bound = SELF_RESERVING_BOUND + (lone_offset < 6 ? 6 - lone_offset : 0);
      if (latency_of[lone.id] > bound)
        fail($sformatf("lone %s atomic against a self-reserving stream: latency %0d cycles, bound %0d",
                       unit_name(lone_unit), latency_of[lone.id], bound));
      if (lone_offset >= 6 && latency_of[lone.id] > longest_self_reserving)
        longest_self_reserving = latency_of[lone.id];
      order_list[NEAR].delete();
      order_list[FAR].delete();
      for (int unit = 0; unit < 2; unit++) begin
        foreach (items[unit][i])
          order_list[unit].push_back(access_of(items[unit][i], 0));
      end
      if (end_value !== start_value + 32'(3 + stream_length))
        fail($sformatf("self-reserving stream on %04x: word ends %08x, expected %08x after %0d atomics of +1",
                       address, end_value, start_value + 32'(3 + stream_length), 3 + stream_length));
      else if (!order_from(0, 0, start_value, end_value))
        fail($sformatf("self-reserving stream on %04x: no serial order explains the values", address));
      memory_set(index_of(address), end_value);
    endtask

    // A near request with a load and a full store to one word, against a
    // far stream that reserves the bank by itself (alternating priority).
    // The specification gives no tight bound for a request with several
    // separate accesses at the bank. Each access is taken as a lone lane
    // against the stream, refused at most 6 times, which gives the
    // watchdog bound 7 + 4 x 6 x 2 = 55 cycles for the two accesses. The
    // atomic unit partner of the bank stays idle.
    task starvation_two_lanes(int bank, int first_unit);
      localparam int TWO_ACCESS_BOUND = LOAD_LATENCY + RETRY_CYCLES * 6 * 2;
      logic [15:0] address;
      logic [31:0] start_value;
      logic [31:0] end_value;
      int start;
      item_t near_items [$];
      item_t far_items [$];
      item_t pair;
      address = bank_address(bank, 8'h17);
      start_value = random32();
      poke(address, start_value);
      note($sformatf("bounded refusal: near load and full store to %04x in one request against a far stream, %s first",
                     address, unit_name(first_unit)));
      start = window + 6;
      far_items.push_back(timed_lane(FAR, start, 0, OP_STORE, address, random32()));
      far_items.push_back(timed_lane(FAR, start, 1, OP_ADD, address, random32()));
      far_items.push_back(timed_lane(FAR, start, 2, OP_LOAD, address, '0));
      far_items.push_back(timed_lane(FAR, start, 3, OP_ADD, address, random32()));
      far_items.push_back(timed_lane(FAR, start, 4, OP_ADD, address, random32()));
      for (int k = 0; k < 7; k++)
        far_items.push_back(timed_lane(FAR, start, 9 + 5 * k, OP_ADD, address, random32()));
      far_items.push_back(timed_lane(FAR, start, 44, OP_LOAD, address, '0));
      near_items.push_back(timed_lane(NEAR, start, 2, OP_LOAD, address, '0));
      pair = new_item();
      set_lane(pair, 0, OP_LOAD, address, '0, 4'h0);
      set_lane(pair, 1, OP_STORE, address, 32'hffff_ffff, 4'hf);
      pair.mode = CHECK_LOG;
      pair.not_before = start + 4;
      send(NEAR, pair);
      near_items.push_back(pair);
      wait_idle("load and store against a far stream");
      final_word(address, end_value);
      check_planned(near_items, "load and store against a far stream");
      check_planned(far_items, "load and store against a far stream");

      // Report and check the two-lane request
      note($sformatf("near load and store accepted at +4: latency %0d cycles (watchdog bound %0d), load returned %08x",
                     latency_of[pair.id], TWO_ACCESS_BOUND, logged_data[pair.id][31:0]));
      if (latency_of[pair.id] > TWO_ACCESS_BOUND)
        fail($sformatf("near load and store against a far stream: latency %0d cycles, bound %0d",
                       latency_of[pair.id], TWO_ACCESS_BOUND));
      if (logged_data[pair.id][63:32] !== 32'h0)
        fail($sformatf("near load and store against a far stream: store lane returned %08x, expected 0",
                       logged_data[pair.id][63:32]));

      // The pick grants the load lane first, so it returns the word before the store
      order_list[NEAR].delete();
      order_list[FAR].delete();
      order_list[NEAR].push_back(access_of(near_items[0], 0));
      order_list[NEAR].push_back(access_of(pair, 0));
      order_list[NEAR].push_back(access_of(pair, 1));
      foreach (far_items[i])
        order_list[FAR].push_back(access_of(far_items[i], 0));
      if (!order_from(0, 0, start_value, end_value))
        fail($sformatf("load and store against a far stream on %04x: no serial order with the load before the store explains the values, word ends %08x",
                       address, end_value));
      memory_set(index_of(address), end_value);
    endtask

    // First window at least 3 ahead that lies 'phase' cycles after a
    // multiple of 4 cycles from 'start'
    function int phase_window(int start, int phase);
      int target;
      target = window + 3 > start ? window + 3 : start;
      while ((target - start) % 4 != phase)
        target++;
      return target;
    endfunction

    // The streamer sends atomics to different words of one bank every 2
    // cycles; the other unit loads other words of that bank, one lane at a
    // time at a fixed phase, or in every cycle
    task starvation_other_words(int streamer, int phase, logic continuous);
      int other;
      int bank;
      int start;
      int answered;
      int worst;
      item_t probes [$];
      other = 1 - streamer;
      bank = random_below(32);
      start = window + 6;
      if (continuous)
        note($sformatf("bounded refusal: %s atomics every 2 cycles at bank %0d, %s loads in every cycle",
                       unit_name(streamer), bank, unit_name(other)));
      else
        note($sformatf("bounded refusal: %s atomics every 2 cycles at bank %0d, lone %s loads at phase %0d of 4",
                       unit_name(streamer), bank, unit_name(other), phase));
      for (int k = 0; k < 120; k++) begin
        item_t item;
        item = one_lane(k % 3 == 0 ? OP_ADD : OP_FADD, bank_address(bank, work_row(2 * (k % 32) + streamer)),
                        k % 3 == 0 ? random32() : random_float(), '0);
        item.not_before = start + 2 * k;
        send(streamer, item);
      end
      answered = 0;
      worst = 0;
      while (send_queue[streamer].size() > 30) begin
        item_t probe;
        probe = one_lane(OP_LOAD, bank_address(bank, unit_row(other)), '0, '0);
        if (continuous) begin
          probe.not_before = start + 10;
        end else begin
          probe.not_before = phase_window(start + 8, phase);
          probe.max_latency = LONE_LANE_BOUND;
        end
        probes.push_back(probe);
        send(other, probe);
        if (continuous)
          @(negedge pins.clk);
        else
          wait_response(probe.id, "probe");
      end
      wait_idle("starvation, other words");
      foreach (probes[i]) begin
        if (latency_of.exists(probes[i].id)) begin
          answered++;
          worst = latency_of[probes[i].id] > worst ? latency_of[probes[i].id] : worst;
        end
      end
      note($sformatf("%0d %s loads answered, longest %0d cycles", answered, unit_name(other), worst));
      if (answered != probes.size())
        fail($sformatf("%0d of %0d %s loads answered", answered, probes.size(), unit_name(other)));
      if (!continuous && probes.size() < 5)
        fail($sformatf("bounded refusal: only %0d lone loads sent during the stream", probes.size()));
    endtask

    // The streamer sends atomics to one word every 4 cycles, and the other
    // unit sends an atomic to that word 'phase' cycles after each, one at a
    // time or after every one of them
    task starvation_one_word(int streamer, int phase, logic continuous);
      int other;
      int start;
      int worst;
      logic [15:0] address;
      logic [31:0] start_value;
      logic [31:0] final_value;
      item_t streamed [$];
      item_t probes [$];
      item_t check;
      other = 1 - streamer;
      address = bank_address(random_below(32), random_row());
      start_value = random32();
      poke(address, start_value);
      if (continuous)
        note($sformatf("bounded refusal: %s atomics to %04x every 4 cycles, a %s atomic %0d cycles after each",
                       unit_name(streamer), address, unit_name(other), phase));
      else
        note($sformatf("bounded refusal: %s atomics to %04x every 4 cycles, lone %s atomics %0d cycles after",
                       unit_name(streamer), address, unit_name(other), phase));
      start = window + 6;
      for (int k = 0; k < 60; k++) begin
        item_t item;
        item = one_lane(OP_ADD, address, random32() | 32'h1, '0);
        item.mode = CHECK_LOG;
        item.not_before = start + 4 * k;
        streamed.push_back(item);
        send(streamer, item);
      end
      for (int k = 0; k < 60; k++) begin
        item_t probe;
        probe = one_lane(OP_ADD, address, random32() | 32'h1, '0);
        probe.mode = CHECK_LOG;
        if (continuous) begin
          probe.not_before = start + 4 * k + phase;
        end else begin
          while (window + 3 < start + 4 * k + phase)
            @(negedge pins.clk);
          if (window + 3 > start + 4 * k + phase)
            continue;
          probe.not_before = start + 4 * k + phase;
          probe.max_latency = LONE_LANE_BOUND;
        end
        probes.push_back(probe);
        send(other, probe);
        if (!continuous)
          wait_response(probe.id, "probe");
      end
      wait_idle("starvation, one word");
      check = one_lane(OP_LOAD, address, '0, '0);
      check.mode = CHECK_LOG;
      send(NEAR, check);
      wait_idle("starvation, one word");
      worst = 0;
      foreach (probes[i]) begin
        if (latency_of.exists(probes[i].id) && latency_of[probes[i].id] > worst)
          worst = latency_of[probes[i].id];
      end
      note($sformatf("%0d %s atomics, longest %0d cycles", probes.size(), unit_name(other), worst));
      if (probes.size() < 6)
        fail($sformatf("bounded refusal: only %0d %s atomics sent during the stream", probes.size(),
                       unit_name(other)));
      if (!serial_order_exists(start_value, streamed, probes, final_value))
        fail($sformatf("atomics of both units on %04x: no serial order explains the values", address));
      else if (logged_data[check.id][31:0] !== final_value)
        fail($sformatf("atomics of both units on %04x: word ends %08x, the serial order gives %08x", address,
                       logged_data[check.id][31:0], final_value));
      memory_set(index_of(address), logged_data[check.id][31:0]);
    endtask

    // Core reset

    task test_core_reset();
      logic [15:0] swizzled [$];

      // Words written with the swizzle on
      register_write_checked(4'h0, 32'h1);
      for (int i = 0; i < 32; i++) begin
        logic [15:0] address;
        address = bank_address(random_below(32), random_row());
        swizzled.push_back(address);
        send(i % 2, one_lane(OP_STORE, address, random32(), 4'hf));
      end
      wait_idle("swizzled stores");

      // Resets in mid-traffic at several phases and lengths
      random_setup();
      for (int trial = 0; trial < 4; trial++)
        reset_in_traffic(trial);

      // The swizzle is off after the reset; words stay where they were put
      note("swizzled words after the reset, swizzle off then on");
      if (swizzle !== 1'b0)
        fail("model: swizzle on after core reset");
      foreach (swizzled[i])
        send(i % 2, one_lane(OP_LOAD, swizzled[i], '0, '0));
      wait_idle("swizzle off");
      register_write_checked(4'h0, 32'h1);
      foreach (swizzled[i])
        send(1 - i % 2, one_lane(OP_LOAD, swizzled[i], '0, '0));
      wait_idle("swizzle on");
      register_write_checked(4'h0, 32'h0);

      // Answered stores survive a reset while the other unit reads their bank
      for (int trial = 0; trial < 6; trial++)
        reset_after_store(trial);

      // Barrier rounds completed at each edge from S-3 to S+4
      for (int units = 1; units <= 3; units++) begin
        for (int offset = -3; offset <= 4; offset++)
          reset_after_round(units, offset);
      end
    endtask

    task reset_in_traffic(int trial);
      real phases [4] = '{0.1, 0.45, 0.8, 0.3};
      int lengths [4] = '{16, 40, 17, 22};
      int rise;
      logic [31:0] value;
      note($sformatf("core reset %0d in mid-traffic", trial));
      random_traffic = 2'b11;
      wait_windows(150 + random_below(40));

      // Count one arrival at slot 6 just before the reset, which loses it
      arrive(NEAR, 6, 2, window + 1);
      while (arrival_queue[NEAR].size() > 0)
        @(negedge pins.clk);

      // Assert, with arrivals waiting at both units; the far arrival at
      // slot 6 is the first of a new round, so it must not release
      start_core_reset(phases[trial]);
      wait_windows(6);
      arrive(NEAR, 5, 2, 0);
      arrive(FAR, 5, 2, 0);
      arrive(FAR, 6, 2, 0);

      // A register write during the reset waits for its end
      if (trial == 1) begin
        register_job_done = 1'b0;
        fork
          begin
            register_access(1'b1, 4'h1, 32'h3c, value);
            register_job_done = 1'b1;
          end
        join_none
      end
      wait_windows(lengths[trial] - 6);
      end_core_reset(phases[3 - trial]);
      rise = window;
      wait_ready("core reset");
      note($sformatf("readies high %0d cycles after rst_n rose", window - rise));

      // Every port takes a transfer in the first cycle it can
      wait_windows(4);
      for (int i = 0; i < 4; i++) begin
        if (!first_transfer[i])
          fail($sformatf("core reset %0d: no %s presented in the first cycle after the reset (ready rose at %0d)",
                         trial, transfer_name(i), ready_rise[i]));
      end
      arrive(NEAR, 6, 2, window + 20);
      wait_windows(200);
      random_traffic = 2'b00;
      wait_idle("after core reset");
      if (trial == 1) begin
        while (!register_job_done)
          @(negedge pins.reg_clk);
        register_read_checked(4'h1);
      end
    endtask

    task reset_after_store(int trial);
      int writer;
      int reader;
      int bank;
      logic [15:0] address;
      item_t store;
      writer = trial % 2;
      reader = 1 - writer;
      bank = random_below(32);
      address = bank_address(bank, unit_row(writer));
      note($sformatf("%s store to %04x, reset while the %s unit reads bank %0d", unit_name(writer), address,
                     unit_name(reader), bank));
      for (int k = 0; k < 64; k++)
        send(reader, one_lane(OP_LOAD, bank_address(bank, unit_row(reader)), '0, '0));
      wait_windows(10);
      case (trial / 2)
        0: store = one_lane(OP_STORE, address, random32(), 4'hf);
        1: store = one_lane(OP_STORE, address, random32(), 4'h5);
        default: store = one_lane(OP_FADD, address, random_float(), '0);
      endcase
      send(writer, store);
      wait_response(store.id, "store before reset");
      start_core_reset(0.2 + 0.1 * trial);
      wait_windows(18);
      end_core_reset(0.6);
      wait_ready("store and reset");
      send_queue[reader].delete();
      wait_idle("store and reset");
      send(reader, one_lane(OP_LOAD, address, '0, '0));
      send(writer, one_lane(OP_LOAD, address, '0, '0));
      wait_idle("store and reset");
    endtask

    // A round of the near unit, the far unit or both completes at edge
    // S+offset, where the synchronised reset asserts at S. An arrival taken
    // at S or earlier releases both units, one at S+2 or later neither, and
    // one at S+1 both or neither. A unit whose ready has fallen holds its
    // arrival until after the reset.
    task reset_after_round(int units, int offset);
      string name;
      string edge_name;
      int slot;
      int reset_edge;
      int releases [2];
      bit both;
      bit neither;

      name = units == 3 ? "near and far" : unit_name(units - 1);
      edge_name = offset == 0 ? "S" : offset < 0 ? $sformatf("S%0d", offset) : $sformatf("S+%0d", offset);
      slot = (8 * (units - 1) + offset + 3) % SLOTS;
      note($sformatf("%s arrival at slot %0d, edge %s of a core reset", name, slot, edge_name));

      // Plan the arrivals, then lower rst_n after edge S-2
      reset_edge = window + 8;
      for (int unit = 0; unit < 2; unit++) begin
        if (units[unit])
          arrive(unit, slot, units == 3 ? 2 : 1, reset_edge + offset);
      end
      wait_windows(reset_edge - 2 - window);
      start_core_reset(0.3);
      if (reset_assert_edge != reset_edge)
        fail($sformatf("bench placed the core reset at edge %0d, planned %0d", reset_assert_edge, reset_edge));

      // Count the slot's releases at both units' pins while the reset acts
      releases = '{0, 0};
      while (window < reset_edge + 12) begin
        @(negedge pins.clk);
        releases[NEAR] += int'(pins.near_bar_release[slot]);
        releases[FAR] += int'(pins.far_bar_release[slot]);
      end
      both = releases[NEAR] == 1 && releases[FAR] == 1;
      neither = releases[NEAR] == 0 && releases[FAR] == 0;
      if (offset <= 0 ? !both : offset >= 2 ? !neither : !(both || neither))
        fail($sformatf("%s arrival at edge %s of a core reset: %0d near and %0d far releases of slot %0d", name,
                       edge_name, releases[NEAR], releases[FAR], slot));
      if (offset == 1 && both)
        note("arrival at edge S+1 released both units");
      if (offset == 1 && neither)
        note("arrival at edge S+1 released neither unit");

      // Hold rst_n low for 20 cycles
      wait_windows(reset_edge + 18 - window);
      end_core_reset(0.3);
      wait_ready("core reset after a barrier round");
      wait_idle("arrivals held over the reset");

      // Complete a round that the reset left open
      while (slot_arrived[slot] != 0) begin
        arrive(FAR, slot, slot_expected[slot], 0);
        wait_idle("round left open by the reset");
      end
    endtask

    // Registers and the register port reset

    task test_registers();
      logic [31:0] value;

      note("reset values and unused addresses");
      for (int address = 0; address < 16; address++)
        register_read_checked(4'(address));
      register_write_checked(4'h0, 32'hffff_fff8);
      register_read_checked(4'h0);
      register_write_checked(4'h0, 32'hffff_ffff);
      register_read_checked(4'h0);
      register_write_checked(4'h0, 32'h0);
      register_write_checked(4'h1, 32'hffff_fea5);
      register_read_checked(4'h1);
      for (int address = 4; address < 16; address += 5) begin
        register_write_checked(4'(address), 32'hffff_ffff);
        register_read_checked(4'(address));
      end
      register_read_checked(4'h0);
      register_read_checked(4'h1);

      // Unit status while one unit streams
      for (int unit = 0; unit < 2; unit++) begin
        for (int k = 0; k < 400; k++) begin
          item_t item;
          item = stream_request(unit, k, 1);
          item.expect_latency = LOAD_LATENCY;
          send(unit, item);
        end
        wait_windows(60);
        register_access(1'b0, 4'h3, '0, value);
        if (value !== (unit == NEAR ? 32'h2 : 32'h1))
          fail($sformatf("UNIT_STATUS reads %08x while only the %s unit has requests in flight", value,
                         unit_name(unit)));
        wait_idle("unit status");
        register_read_checked(4'h3);
      end

      // Register port resets while the core streams
      for (int trial = 0; trial < 5; trial++)
        register_reset(trial);
      wait_idle("register resets");
    endtask

    // Cut an access with reg_rst_n, then access in the first cycle after
    task register_reset(int trial);
      logic [31:0] mask_before;
      logic [31:0] value;
      logic [31:0] cut_value;
      int waited;
      note($sformatf("register port reset %0d", trial));
      for (int k = 0; k < 300; k++) begin
        item_t item;
        item = stream_request(k % 2, k / 2, 1);
        item.expect_latency = LOAD_LATENCY;
        send(k % 2, item);
      end
      wait_windows(20);
      mask_before = partition_mask;
      cut_value = {24'b0, 8'(random32())};

      // Start a write, and reset the port at a different point each time
      @(posedge pins.reg_clk);
      #2.0;
      pins.reg_write = 1'b1;
      pins.reg_addr = 4'h1;
      pins.reg_wdata = cut_value;
      @(posedge pins.reg_clk);
      #2.0;
      if (trial != 4)
        pins.reg_req = 1'b1;
      waited = 0;
      case (trial)
        0: #1.3;
        1: repeat (2) @(posedge pins.reg_clk);
        2: begin
          while (pins.reg_ack !== 1'b1 && waited < 400) begin
            @(negedge pins.reg_clk);
            waited++;
          end
        end
        3: repeat (5) @(posedge pins.reg_clk);
        default: #4.4;
      endcase
      // Trial 3 holds reg_req through the reset, which must still keep
      // reg_ack low
      #3.7;
      pins.reg_rst_n = 1'b0;
      if (trial != 3)
        pins.reg_req = 1'b0;
      repeat (4 + trial) @(posedge pins.reg_clk);
      pins.reg_req = 1'b0;
      #6.1;
      pins.reg_rst_n = 1'b1;

      // First access right after the reset ends
      @(posedge pins.reg_clk);
      #2.0;
      pins.reg_write = 1'b0;
      pins.reg_addr = 4'h1;
      pins.reg_req = 1'b1;
      waited = 0;
      forever begin
        @(negedge pins.reg_clk);
        if (pins.reg_ack === 1'b1)
          break;
        waited++;
        if (waited > 400) begin
          fail("no reg_ack for the first access after the register port reset");
          break;
        end
      end
      value = pins.reg_rdata;
      @(posedge pins.reg_clk);
      #2.0;
      pins.reg_req = 1'b0;
      while (pins.reg_ack === 1'b1)
        @(negedge pins.reg_clk);
      note($sformatf("first access %0d reg_clk cycles after the reset", waited + 1));
      if (trial == 4) begin
        if (value !== {24'b0, mask_before})
          fail($sformatf("BIST_CONTROL reads %08x after a reset with no access, expected %08x", value, mask_before));
      end else if (trial == 2) begin
        if (value !== cut_value)
          fail($sformatf("BIST_CONTROL reads %08x after an acknowledged write of %08x", value, cut_value));
      end else if (value !== {24'b0, mask_before} && value !== {24'b0, cut_value[7:0]}) begin
        fail($sformatf("BIST_CONTROL reads %08x after a cut write of %08x over %08x", value, cut_value, mask_before));
      end
      partition_mask = value[7:0];

      // A full access after that
      register_write_checked(4'h1, 32'hc3);
      register_read_checked(4'h1);
      register_write_checked(4'h1, 32'hff);
      wait_idle("register reset");
    endtask

    // Memory BIST in mid-traffic

    task test_bist();
      logic [31:0] value;
      int start;
      random_setup();

      note("BIST of partitions 1, 3, 4 and 6 requested in mid-traffic");
      random_traffic = 2'b11;
      wait_windows(300);
      register_write_checked(4'h1, 32'h15a);
      bist_quiet = 1'b1;
      if (pins.test_bist_done !== 1'b0)
        fail("test_bist_done high after a BIST request");
      register_access(1'b0, 4'h2, '0, value);
      if (value !== 32'h1)
        fail($sformatf("BIST_STATUS reads %08x while BIST runs, expected BUSY alone", value));
      random_traffic = 2'b00;
      bist_wait("register request", 8'h5a);
      register_access(1'b0, 4'h2, '0, value);
      if (value !== 32'h2)
        fail($sformatf("BIST_STATUS reads %08x after the run, expected DONE alone", value));
      wait_idle("after BIST");

      note("traffic after BIST; partitions 0, 2, 5 and 7 kept their words");
      random_traffic = 2'b11;
      wait_windows(400);
      random_traffic = 2'b00;
      wait_idle("after BIST");
      check_memory("after BIST");

      // Requests still in flight when test_mode rises complete normally:
      // the partitions see test_mode only once the block has drained
      note("BIST requested by test_mode in mid-traffic");
      register_write_checked(4'h1, 32'hff);
      random_traffic = 2'b11;
      wait_windows(300);
      #3.3;
      pins.test_mode = 1'b1;
      bist_quiet = 1'b1;
      bist_wait("test_mode request", 8'hff);
      random_traffic = 2'b00;

      // Readies stay low while test_mode is high after the run; arrivals
      // wait and are taken once test_mode has fallen
      arrive(NEAR, 12, 2, 0);
      arrive(FAR, 12, 2, 0);
      for (int i = 0; i < 20; i++) begin
        @(negedge pins.clk);
        if (!readies_low())
          fail({"ready high after the test_mode run, with test_mode still high ", readies()});
      end
      pins.test_mode = 1'b0;
      register_access(1'b0, 4'h2, '0, value);
      if (value !== 32'h2)
        fail($sformatf("BIST_STATUS reads %08x after the test_mode run, expected DONE alone", value));
      wait_ready("after test_mode BIST");
      fill_memory();
      random_traffic = 2'b11;
      wait_windows(300);
      random_traffic = 2'b00;
      wait_idle("after the second BIST");

      // With no partition enabled the run ends once the block has
      // drained, before the register write is acknowledged
      note("BIST with no partition enabled");
      start = window;
      register_write_checked(4'h1, 32'h100);
      wait_windows(20);
      if (bist_done_low_window <= start)
        fail("BIST with no partition: test_bist_done did not fall at the request");
      if (pins.test_bist_done !== 1'b1 || pins.test_bist_fail !== 1'b0)
        fail($sformatf("BIST with no partition: test_bist_done %b and test_bist_fail %b, expected 1 and 0",
                       pins.test_bist_done, pins.test_bist_fail));
      bist_finish(8'h00);
      register_read_checked(4'h2);
      register_read_checked(4'h1);

      // A core reset ends a run without a result
      note("core reset during a BIST run of partitions 0 and 7");
      register_write_checked(4'h1, 32'h181);
      bist_quiet = 1'b1;
      wait_windows(400);
      if (pins.test_bist_done !== 1'b0)
        fail("BIST of partitions 0 and 7 ended before the core reset, so the case was not run");
      start_core_reset(0.4);
      bist_quiet = 1'b0;
      wait_windows(20);
      end_core_reset(0.6);
      wait_ready("core reset during BIST");
      memory_forget_partition(0);
      memory_forget_partition(7);
      if (pins.test_bist_done !== 1'b0 || pins.test_bist_fail !== 1'b0)
        fail($sformatf("test_bist_done %b and test_bist_fail %b after a core reset cut the run, expected 0",
                       pins.test_bist_done, pins.test_bist_fail));
      register_read_checked(4'h2);
      register_read_checked(4'h1);
      random_traffic = 2'b11;
      wait_windows(300);
      random_traffic = 2'b00;
      wait_idle("after the cut BIST");
    endtask

    // Wait for the run to end; the enabled partitions' words are lost
    // from then on, before any request can reach them
    task bist_wait(string what, logic [7:0] enabled);
      int start;
      int run_cycles;
      start = window;
      while (pins.test_bist_done !== 1'b0) begin
        @(negedge pins.clk);
        if (window - start > 100) begin
          fail($sformatf("BIST (%s): test_bist_done stays high after the request", what));
          break;
        end
      end
      while (pins.test_bist_done !== 1'b1) begin
        @(negedge pins.clk);
        if (window - start > 100000) begin
          fail($sformatf("BIST (%s) did not finish", what));
          return;
        end
      end
      bist_finish(enabled);
      bist_quiet = 1'b0;
      note($sformatf("BIST (%s) done %0d cycles after the request", what, window - start));

      // Check the run length against March C-
      run_cycles = window - bist_request_window;
      if (bist_request_idle)
        note($sformatf("BIST (%s) ran %0d cycles from the readies' fall, on an idle block", what, run_cycles));
      else
        note($sformatf("BIST (%s) ran %0d cycles from the readies' fall, with traffic to drain", what, run_cycles));
      if (enabled != 8'h00 && run_cycles < BIST_ACCESS_CYCLES)
        fail($sformatf("BIST (%s) ran %0d cycles, fewer than the %0d accesses of March C- to each SRAM", what,
                       run_cycles, BIST_ACCESS_CYCLES));
      if (enabled != 8'h00 && bist_request_idle && run_cycles > BIST_ACCESS_CYCLES + BIST_IDLE_ALLOWANCE)
        fail($sformatf("BIST (%s) on an idle block ran %0d cycles, more than %0d accesses and %0d cycles of drain",
                       what, run_cycles, BIST_ACCESS_CYCLES, BIST_IDLE_ALLOWANCE));
      if (pins.test_bist_fail !== 1'b0)
        fail($sformatf("BIST (%s) reports a fault", what));
      if (outstanding[NEAR].size() != 0 || outstanding[FAR].size() != 0)
        fail("BIST finished with requests unanswered");
    endtask

    // Random traffic

    function void random_setup();
      random_rows[NEAR].delete();
      random_rows[FAR].delete();
      random_banks.delete();
      for (int i = 0; i < 6; i++) begin
        random_rows[NEAR].push_back(unit_row(NEAR));
        random_rows[FAR].push_back(unit_row(FAR));
        random_banks.push_back(random_below(32));
      end
    endfunction

    task test_random();
      int swizzle_on;
      int control;
      if (!$value$plusargs("swizzle=%d", swizzle_on))
        swizzle_on = 0;
      control = random_below(3);
      control = swizzle_on | (control == 0 ? 0 : control == 1 ? 2 : 6);
      register_write_checked(4'h0, 32'(control));
      register_read_checked(4'h0);
      random_setup();
      note($sformatf("random traffic, LDS_CONTROL %03b", control[2:0]));
      barrier_max_count = 8;
      barrier_random = 1'b1;
      random_traffic = 2'b11;
      for (int phase = 0; phase < 4; phase++) begin
        wait_windows(600);
        random_setup();
      end
      random_traffic = 2'b00;
      barrier_random = 1'b0;
      complete_random_slots();
      wait_idle("random traffic");
    endtask

    // Peak workload and plain throughput

    // The atomic rate is 4 lanes a cycle for each atomic unit of a
    // partition: 16 with one unit per bank, 12 when banks 2 and 3 share
    // one, 8 when banks 0 and 1 share another. Sharing shows at the pins
    // as a refusal of one of two atomic lanes offered to a pair of banks.
    task find_atomic_units();
      int shared [2];
      shared[0] = 0;
      shared[1] = 0;
      note("atomic lanes to bank pairs 0-1 and 2-3 of every partition");
      for (int partition = 0; partition < 8; partition++) begin
        for (int pair = 0; pair < 2; pair++) begin
          item_t item;
          int bank;
          bank = 4 * partition + 2 * pair;
          item = new_item();
          set_lane(item, 0, OP_ADD, bank_address(bank, random_row()), random32(), '0);
          set_lane(item, 1, OP_FADD, bank_address(bank + 1, random_row()), random_float(), '0);
          send(partition % 2, item);
          wait_idle("bank pairs");
          if (latency_of[item.id] == LOAD_LATENCY + RETRY_CYCLES)
            shared[pair]++;
          else if (latency_of[item.id] != LOAD_LATENCY)
            fail($sformatf("atomics to banks %0d and %0d: latency %0d, expected 7, or 11 with a shared atomic unit",
                           bank, bank + 1, latency_of[item.id]));
        end
      end
      atomic_units = shared[0] == 0 && shared[1] == 0 ? 4 : shared[0] == 0 && shared[1] == 8 ? 3 :
                     shared[0] == 8 && shared[1] == 8 ? 2 : 0;
      if (atomic_units == 0) begin
        fail($sformatf("bank pairs 0-1 share an atomic unit in %0d and 2-3 in %0d of 8 partitions, %s", shared[0],
                       shared[1], "which no ATOMIC_UNITS value gives"));
        atomic_units = 4;
      end
      note($sformatf("%0d atomic units a partition, so the stated atomic rate is %0d lanes a cycle", atomic_units,
                     4 * atomic_units));
      $display("FIGURE atomic_units %0d", atomic_units);
    endtask

    task test_workload();
      find_atomic_units();
      run_stream(0, 1200, "atomic_lanes_per_cycle", 4.0 * atomic_units);
    endtask

    task test_throughput();
      run_stream(1, 800, "lanes_per_cycle", 16.0);
    endtask

    // Test selection
    task run();
      fork
        core_loop();
        register_monitor();
        register_reset_counter();
      join_none
      if (!$value$plusargs("test=%s", test_name))
        test_name = "random";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h1000_0000_01b3;
      if (random_state == 0)
        random_state = 1;
      $display("lds_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      start_run();
      case (test_name)
        "workload": test_workload();
        "throughput": test_throughput();
        "latency": test_latency();
        "ordering": test_ordering();
        "barrier": test_barrier();
        "phases": test_phases();
        "starvation": test_starvation();
        "core_reset": test_core_reset();
        "registers": test_registers();
        "bist": test_bist();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage

module lds_tb;

  import lds_tb_pkg::*;

  real period_ns;
  lds_tb_pins pins();
  lds_bench bench;

  lds_top dut (
    .clk                 (pins.clk),
    .rst_n               (pins.rst_n),
    .reg_clk             (pins.reg_clk),
    .reg_rst_n           (pins.reg_rst_n),
    .test_mode           (pins.test_mode),
    .test_scan_enable    (pins.test_scan_enable),
    .test_scan_in        (pins.test_scan_in),
    .test_scan_out       (pins.test_scan_out),
    .test_bist_done      (pins.test_bist_done),
    .test_bist_fail      (pins.test_bist_fail),
    .near_req_valid      (pins.near_req_valid),
    .near_req_ready      (pins.near_req_ready),
    .near_req_lane_valid (pins.near_req_lane_valid),
    .near_req_addr       (pins.near_req_addr),
    .near_req_data       (pins.near_req_data),
    .near_req_be         (pins.near_req_be),
    .near_req_op         (pins.near_req_op),
    .near_rsp_valid      (pins.near_rsp_valid),
    .near_rsp_data       (pins.near_rsp_data),
    .near_bar_valid      (pins.near_bar_valid),
    .near_bar_ready      (pins.near_bar_ready),
    .near_bar_slot       (pins.near_bar_slot),
    .near_bar_count      (pins.near_bar_count),
    .near_bar_release    (pins.near_bar_release),
    .far_req_valid       (pins.far_req_valid),
    .far_req_ready       (pins.far_req_ready),
    .far_req_lane_valid  (pins.far_req_lane_valid),
    .far_req_addr        (pins.far_req_addr),
    .far_req_data        (pins.far_req_data),
    .far_req_be          (pins.far_req_be),
    .far_req_op          (pins.far_req_op),
    .far_rsp_valid       (pins.far_rsp_valid),
    .far_rsp_data        (pins.far_rsp_data),
    .far_bar_valid       (pins.far_bar_valid),
    .far_bar_ready       (pins.far_bar_ready),
    .far_bar_slot        (pins.far_bar_slot),
    .far_bar_count       (pins.far_bar_count),
    .far_bar_release     (pins.far_bar_release),
    .reg_req             (pins.reg_req),
    .reg_ack             (pins.reg_ack),
    .reg_write           (pins.reg_write),
    .reg_addr            (pins.reg_addr),
    .reg_wdata           (pins.reg_wdata),
    .reg_rdata           (pins.reg_rdata)
  );

  // Clocks

  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    return period;
  endfunction

  initial begin
    period_ns = clock_period();
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  // Run reg_clk at 10 ns with a phase unrelated to clk
  initial begin
    pins.reg_clk = 1'b0;
    #3.31;
    forever #5.0 pins.reg_clk = ~pins.reg_clk;
  end

  // Inputs at time 0
  initial begin
    pins.rst_n = 1'b0;
    pins.reg_rst_n = 1'b0;
    pins.test_mode = 1'b0;
    pins.test_scan_enable = 1'b0;
    pins.test_scan_in = '0;
    pins.near_req_valid = 1'b0;
    pins.near_req_lane_valid = '0;
    pins.near_req_addr = '0;
    pins.near_req_data = '0;
    pins.near_req_be = '0;
    pins.near_req_op = '0;
    pins.near_bar_valid = 1'b0;
    pins.near_bar_slot = '0;
    pins.near_bar_count = '0;
    pins.far_req_valid = 1'b0;
    pins.far_req_lane_valid = '0;
    pins.far_req_addr = '0;
    pins.far_req_data = '0;
    pins.far_req_be = '0;
    pins.far_req_op = '0;
    pins.far_bar_valid = 1'b0;
    pins.far_bar_slot = '0;
    pins.far_bar_count = '0;
    pins.reg_req = 1'b0;
    pins.reg_write = 1'b0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
  end

  // Watchdog
  initial begin
    #150us;
    $display("BENCH FAIL: watchdog at window %0d", bench.window);
    $error("watchdog");
    $finish;
  end

  // Run the test
  initial begin
    bench = new(pins);

    // Set the period after construction: a real constructor argument
    // reaches this Verilator build as zero
    bench.period_ns = clock_period();
    bench.run();
  end

endmodule
