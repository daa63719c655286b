// Scan shift bench

`timescale 1ns/1ps

// SRAM accesses seen at the macros' clocks
package scan_sram_watch;
  int accesses;
  int writes;
  int macros;
  int mark;
  logic [7:0] partitions;
endpackage

module scan_sram_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int partition;
  int seen_mark;
  string path;

  // Find the partition from the instance path
  initial begin
    path = $sformatf("%m");
    partition = 0;
    seen_mark = -1;
    for (int i = 0; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_partition_")
        partition = path.getc(i + 12) - "0";
    end
  end

  // Count every edge of the macro clock with the chip enable not low
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      scan_sram_watch::accesses++;
      if (we_in !== 1'b0)
        scan_sram_watch::writes++;
      if (seen_mark != scan_sram_watch::mark) begin
        seen_mark = scan_sram_watch::mark;
        scan_sram_watch::macros++;
        scan_sram_watch::partitions[partition[2:0]] = 1'b1;
      end
    end
  end

endmodule

bind fakeram7_256x32 scan_sram_monitor u_scan_sram_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int STREAM = 1600,
  parameter int MIN_COMPARED = 64,
  parameter int TARGETS = 1
);

  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic reg_clk;
  logic reset;
  logic test_mode;
  logic test_scan_enable;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Design under test, every functional input held low
`ifdef LDS_TOP
  lds_top dut (
    .clk                 (clk),
    .rst_n               (~reset),
    .reg_clk             (reg_clk),
    .reg_rst_n           (~reset),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_scan_in        (scan_in),
    .test_scan_out       (scan_out),
    .test_bist_done      (),
    .test_bist_fail      (),
    .near_req_valid      (1'b0),
    .near_req_ready      (),
    .near_req_lane_valid (8'h0),
    .near_req_addr       (128'h0),
    .near_req_data       (256'h0),
    .near_req_be         (32'h0),
    .near_req_op         (16'h0),
    .near_rsp_valid      (),
    .near_rsp_data       (),
    .near_bar_valid      (1'b0),
    .near_bar_ready      (),
    .near_bar_slot       (4'h0),
    .near_bar_count      (6'h0),
    .near_bar_release    (),
    .far_req_valid       (1'b0),
    .far_req_ready       (),
    .far_req_lane_valid  (8'h0),
    .far_req_addr        (128'h0),
    .far_req_data        (256'h0),
    .far_req_be          (32'h0),
    .far_req_op          (16'h0),
    .far_rsp_valid       (),
    .far_rsp_data        (),
    .far_bar_valid       (1'b0),
    .far_bar_ready       (),
    .far_bar_slot        (4'h0),
    .far_bar_count       (6'h0),
    .far_bar_release     (),
    .reg_req             (1'b0),
    .reg_ack             (),
    .reg_write           (1'b0),
    .reg_addr            (4'h0),
    .reg_wdata           (32'h0),
    .reg_rdata           ()
  );
`else
  lds_partition dut (
    .clk              (clk),
    .rst              (reset),
    .part_id          (3'h0),
    .offer_valid      (16'h0),
    .offer_addr       (224'h0),
    .offer_data       (512'h0),
    .offer_be         (64'h0),
    .offer_op         (32'h0),
    .offer_tag        (8'h0),
    .priority_fixed   (1'b0),
    .priority_far     (1'b0),
    .grant            (),
    .rdata            (),
    .idle             (),
    .bist_start       (1'b0),
    .bist_busy        (),
    .bist_done        (),
    .bist_fail        (),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .test_scan_in     (scan_in),
    .test_scan_out    (scan_out)
  );
`endif

  // Run both clocks at the shift rate, in phase
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  bit sent [CHAINS][STREAM];
  bit seen [CHAINS][STREAM];
  int length [CHAINS];
  bit inverted [CHAINS];
  int fits [CHAINS];

  // Flops that decide the SRAM enables in capture: at the top the test
  // access controller's granted, the partitions' reset and each partition's
  // BIST active; in a partition its BIST active. Their QN pins come from the
  // generated scan_targets module.
  logic [TARGETS-1:0] target_qn;
  bit target_seen [TARGETS][STREAM];
  bit target_zero [TARGETS];
  int target_chain [TARGETS];
  int target_delay [TARGETS];
  bit target_inverted [TARGETS];
  int target_fits [TARGETS];
  bit pattern [CHAINS][STREAM];
  int pattern_length;
  int shift_accesses;
  int shift_writes;

  scan_targets u_scan_targets (
    .qn (target_qn)
  );

  // Compare one chain's output with a chain's input, delayed and maybe inverted
  function automatic bit stream_matches(int chain, int source, int delay, bit inversion);
    for (int t = delay; t < STREAM; t++) begin
      if (seen[chain][t] != (sent[source][t - delay] ^ inversion))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Name the other chain whose input a broken chain's output follows
  function automatic string crossed_from(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; source != chain && delay <= STREAM - MIN_COMPARED; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (stream_matches(chain, source, delay, 1'(inversion)))
            return $sformatf(", but follows the input of chain %0d after %0d cycles", source, delay);
        end
      end
    end
    return "";
  endfunction

  // Find the chain, position and inversion of a target from its trace
  function automatic void locate_target(int k);
    target_fits[k] = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int delay = 1; delay <= STREAM - MIN_COMPARED; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          bit match;
          match = 1'b1;
          for (int t = delay; t < STREAM && match; t++)
            match = target_seen[k][t] == (sent[c][t - delay] ^ 1'(inversion));
          if (match) begin
            target_fits[k]++;
            target_chain[k] = c;
            target_delay[k] = delay;
            target_inverted[k] = 1'(inversion);
          end
        end
      end
    end
  endfunction

  // Shift in a random pattern that loads each target with its value, then
  // give one capture edge with scan enable low and count the SRAM accesses
  // at that edge
  task automatic capture(string name, logic [TARGETS-1:0] value, bit mode_at_capture, bit reset_at_capture);
    bit loaded;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < pattern_length; t++)
        pattern[c][t] = 1'(($urandom() >> 9) & 1);
    end
    for (int k = 0; k < TARGETS; k++)
      pattern[target_chain[k]][pattern_length - target_delay[k]] = target_zero[k] ^ value[k] ^ target_inverted[k];
    for (int t = 0; t < pattern_length; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
    end
    @(negedge clk);
    shift_accesses += scan_sram_watch::accesses;
    shift_writes += scan_sram_watch::writes;
    loaded = 1'b1;
    for (int k = 0; k < TARGETS; k++) begin
      if (target_qn[k] != (target_zero[k] ^ value[k])) begin
        $display("CAPTURE %s cannot load target %0d", name, k);
        loaded = 1'b0;
      end
    end

    // Capture
    scan_sram_watch::accesses = 0;
    scan_sram_watch::writes = 0;
    scan_sram_watch::macros = 0;
    scan_sram_watch::partitions = '0;
    scan_sram_watch::mark++;
    test_scan_enable = 1'b0;
    test_mode = mode_at_capture;
    reset = reset_at_capture;
    @(negedge clk);
    test_scan_enable = 1'b1;
    test_mode = 1'b1;
    reset = 1'b0;
    if (loaded)
      $display("CAPTURE %s targets %0h test_mode %0d reset %0d accesses %0d writes %0d macros %0d partitions %02h",
               name, value, mode_at_capture, reset_at_capture, scan_sram_watch::accesses, scan_sram_watch::writes,
               scan_sram_watch::macros, scan_sram_watch::partitions);
    scan_sram_watch::accesses = 0;
    scan_sram_watch::writes = 0;
  endtask

  initial begin
    reset = 1'b1;
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    scan_in = '0;

    // Reset in func mode
    $timeformat(-9, 0, " ns", 10);
    $display("SCAN: %0d chains, %0d shift cycles", CHAINS, STREAM);
    repeat (30) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);

    // Note each target's QN after reset, where its value is 0
    for (int k = 0; k < TARGETS; k++)
      target_zero[k] = target_qn[k];

    // Enter shift, scan enable first as the specification asks. Count SRAM
    // accesses from here on.
    scan_sram_watch::accesses = 0;
    scan_sram_watch::writes = 0;
    test_scan_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);

    // Shift a random stream into every chain and record every output. The
    // input of cycle t is taken at the next rising edge, so a chain of L
    // flops shows it at the falling edge L cycles later.
    for (int t = 0; t < STREAM; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = 1'(($urandom() >> 7) & 1);
        scan_in[c] = sent[c][t];
      end
      for (int k = 0; k < TARGETS; k++)
        target_seen[k][t] = target_qn[k];
      if (t % 400 == 0)
        $display("SCAN: shift cycle %0d at %t", t, $realtime);
    end

    // Find the delay and inversion that explain each output stream
    for (int c = 0; c < CHAINS; c++) begin
      fits[c] = 0;
      length[c] = -1;
      inverted[c] = 1'b0;
      for (int delay = 1; delay <= STREAM - MIN_COMPARED; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (stream_matches(c, c, delay, 1'(inversion))) begin
            fits[c]++;
            length[c] = delay;
            inverted[c] = 1'(inversion);
          end
        end
      end
      if (fits[c] == 1)
        $display("CHAIN %0d length %0d inverted %0d", c, length[c], inverted[c]);
      else if (fits[c] == 0)
        $display("CHAIN %0d broken: no delay up to %0d matches its input stream%s", c, STREAM - MIN_COMPARED,
                 crossed_from(c));
      else
        $display("CHAIN %0d ambiguous: %0d delays match the input stream", c, fits[c]);
    end

    shift_accesses = scan_sram_watch::accesses;
    shift_writes = scan_sram_watch::writes;

    // Find the targets in the chains
    for (int k = 0; k < TARGETS; k++) begin
      locate_target(k);
      if (target_fits[k] == 1)
        $display("TARGET %0d chain %0d position %0d inverted %0d", k, target_chain[k], target_delay[k],
                 target_inverted[k]);
      else
        $display("TARGET %0d found %0d times in the chains", k, target_fits[k]);
    end

    // Capture cycles, each after a full load of the longest chain
    pattern_length = 0;
    for (int c = 0; c < CHAINS; c++)
      pattern_length = length[c] > pattern_length ? length[c] : pattern_length;
    for (int k = 0; k < TARGETS; k++) begin
      if (target_fits[k] != 1)
        pattern_length = 0;
    end
    if (pattern_length > 0) begin
`ifdef LDS_TOP
      capture("granted", 10'b00000000_0_1, 1'b1, 1'b0);
      capture("granted_bist_2", 10'b00000100_0_1, 1'b1, 1'b0);
      capture("not_granted", 10'b00000000_0_0, 1'b1, 1'b0);
      capture("partition_reset_bist", 10'b11111111_1_0, 1'b1, 1'b0);
`else
      capture("test_mode", 1'b0, 1'b1, 1'b0);
      capture("test_mode_bist", 1'b1, 1'b1, 1'b0);
      capture("no_test_mode", 1'b0, 1'b0, 1'b0);
      capture("reset_bist", 1'b1, 1'b0, 1'b1);
`endif
    end
    $display("SRAM shift accesses %0d writes %0d", shift_accesses, shift_writes);

    $display("SCAN: done at %t", $realtime);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * (4 * STREAM + 200));
    $display("SCAN: watchdog expired");
    $fatal(1, "scan shift did not finish");
  end

endmodule
