// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int STREAM = 1600,
  parameter int MIN_COMPARED = 64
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

  initial begin
    reset = 1'b1;
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    scan_in = '0;

    // Reset in func mode
    $timeformat(-9, 0, " ns", 10);
    $display("SCAN: %0d chains, %0d shift cycles", CHAINS, STREAM);
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Enter shift, scan enable first as the specification asks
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

    $display("SCAN: done at %t", $realtime);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * (STREAM + 200));
    $display("SCAN: watchdog expired");
    $fatal(1, "scan shift did not finish");
  end

endmodule
