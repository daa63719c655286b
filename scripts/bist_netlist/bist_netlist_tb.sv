// Memory BIST bench

`timescale 1ns/1ps

module bist_netlist_tb #(
  parameter int RUN_LIMIT = 6000,
  parameter int MARCH_CYCLES = 2560
);

  localparam real CLOCK_NS = 1.176;
  localparam real REG_CLOCK_NS = 10.0;

  logic clk;
  logic reg_clk;
  logic reset;
  logic test_mode;
  logic done;
  logic fail;
  logic [7:0] partition_fail;
  logic ready_all;
  logic ready_any;
  logic reg_req;
  logic reg_ack;
  logic [3:0] reg_addr;
  logic [31:0] reg_rdata;

  // Design under test in the bist mode, functional inputs held low
`ifdef LDS_TOP
  logic near_req_ready;
  logic far_req_ready;

  lds_top dut (
    .clk                 (clk),
    .rst_n               (~reset),
    .reg_clk             (reg_clk),
    .reg_rst_n           (~reset),
    .test_mode           (test_mode),
    .test_scan_enable    (1'b0),
    .test_scan_in        (48'h0),
    .test_scan_out       (),
    .test_bist_done      (done),
    .test_bist_fail      (fail),
    .near_req_valid      (1'b0),
    .near_req_ready      (near_req_ready),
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
    .far_req_ready       (far_req_ready),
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
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (1'b0),
    .reg_addr            (reg_addr),
    .reg_wdata           (32'h0),
    .reg_rdata           (reg_rdata)
  );

  assign ready_all = near_req_ready & far_req_ready;
  assign ready_any = near_req_ready | far_req_ready;
`else
  logic bist_start;
  logic busy;

  lds_partition dut (
    .clk              (clk),
    .rst              (reset),
    .part_id          (3'h5),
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
    .idle             (ready_all),
    .bist_start       (bist_start),
    .bist_busy        (busy),
    .bist_done        (done),
    .bist_fail        (fail),
    .test_mode        (test_mode),
    .test_scan_enable (1'b0),
    .test_scan_in     (4'h0),
    .test_scan_out    ()
  );
`endif

  // Run the core clock at 850 MHz and the register clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #(CLOCK_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLOCK_NS / 2) reg_clk = ~reg_clk;
  end

  int errors = 0;
  int cycles = 0;
  bit started = 1'b0;
  bit seen_busy = 1'b0;

  task automatic error(string text);
    $display("BIST ERROR at %t: %s", $realtime, text);
    errors++;
  endtask

  // Read a register over the four-phase handshake
  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      error($sformatf("no acknowledge of a read of register %0d", address));
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Count the cycles of the run
  always @(posedge clk) begin
    if (started && !done)
      cycles <= cycles + 1;
  end

  initial begin
    logic [31:0] status;
    $timeformat(-9, 1, " ns", 12);
    reset = 1'b1;
    test_mode = 1'b0;
    reg_req = 1'b0;
    reg_addr = 4'h0;
    partition_fail = 8'h0;
`ifndef LDS_TOP
    bist_start = 1'b0;
`endif

    // Reset for 20 cycles, longer than the core reset's 16
    $display("BIST: reset");
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);
    if (ready_all !== 1'b1)
      error("block not ready after reset");

`ifdef LDS_TOP
    // Request the run by a rise of test_mode with the scan enable low
    if (done !== 1'b0)
      error("test_bist_done high before any run");
    $display("BIST: test_mode rises at %t", $realtime);
    test_mode = 1'b1;
    started = 1'b1;
    repeat (8) @(negedge clk);
    if (ready_any !== 1'b0)
      error("a ready is high while BIST is requested");

    // Check BUSY early in the run
    read_register(4'h2, status);
    seen_busy = status[0] & ~status[1];
    $display("BIST: BIST_STATUS %08x after %0d cycles", status, cycles);
`else
    // Start the engine as the test access controller does after the drain
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0 || busy !== 1'b0)
      error("BIST busy or done before the start");
    $display("BIST: bist_start pulse at %t", $realtime);
    bist_start = 1'b1;
    started = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (3) @(negedge clk);
    seen_busy = busy;
`endif

    // Wait for the end of the run
    while (done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk);
      if (cycles % 1000 == 0)
        $display("BIST: cycle %0d", cycles);
    end
    if (done !== 1'b1)
      error($sformatf("BIST not done after %0d cycles", RUN_LIMIT));
    else if (!seen_busy)
      error("BIST not busy early in the run");
    else if (cycles < MARCH_CYCLES)
      error($sformatf("BIST done after %0d cycles, shorter than March C- over 256 words", cycles));
    repeat (4) @(negedge clk);

`ifdef LDS_TOP
    // Read which partitions failed, and keep the readies low under test_mode
    read_register(4'h2, status);
    partition_fail = status[15:8];
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      error($sformatf("BIST_STATUS %08x: BUSY should be 0 and DONE 1", status));
    if (status[2] !== fail)
      error($sformatf("BIST_STATUS.FAIL %b against test_bist_fail %b", status[2], fail));
    if ((|partition_fail) !== fail)
      error($sformatf("PARTITION_FAIL %02x against test_bist_fail %b", partition_fail, fail));
    if (ready_any !== 1'b0)
      error("a ready rose after the run while test_mode is high");
`else
    partition_fail = {7'b0, fail};
    if (busy !== 1'b0)
      error("bist_busy still high with bist_done");
`endif

    $display("BIST RESULT done %0b fail %0b partitions %02x cycles %0d errors %0d", done, fail, partition_fail,
             cycles, errors);
    $finish;
  end

endmodule
