// Damaged copy of rtl/lds_test_ctrl.sv for make test-mode-idle-bad
// Test access controller

module lds_test_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       test_scan_enable,

  input  logic       register_request,
  input  logic [7:0] register_mask,
  input  logic       near_idle,
  input  logic       far_idle,
  input  logic [7:0] partition_idle,
  input  logic [7:0] partition_bist_busy,
  input  logic [7:0] partition_bist_done,
  input  logic [7:0] partition_bist_fail,

  output logic       partition_test_mode,
  output logic       sram_hold,
  output logic [7:0] bist_start,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic [7:0] partition_fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN
  } state_t;

  state_t     state;
  logic       mode_sync;
  logic       scan_sync;
  logic       mode_previous;
  logic       mode_request;
  logic       request;
  logic [2:0] drain_delay;
  logic       drained;
  logic [7:0] run_mask;
  logic [7:0] seen_busy;
  logic       mode_granted;
  logic       finished;
  logic       run_clk;
  logic       result_clk;

  // Synchronise the test pins and detect test_mode rising outside scan shift
  lds_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({test_mode, test_scan_enable}),
    .sync_out ({mode_sync, scan_sync})
  );

  always_ff @(posedge clk) begin
    mode_previous <= mode_sync;
  end

  assign mode_request = mode_sync & ~mode_previous & ~scan_sync;
  assign request      = register_request | mode_request;

  // Wait for the requests still in the far link to arrive, then for empty buffers
  assign drained = drain_delay[2] & near_idle & far_idle & (&partition_idle);

  // Finish when every enabled partition has run and reports done
  assign finished = &(~run_mask | (seen_busy & partition_bist_done & ~partition_bist_busy));

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      busy        <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      bist_start  <= '0;
      drain_delay <= '0;
      seen_busy   <= '0;
    end else begin
      bist_start <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            state       <= DRAIN;
            busy        <= 1'b1;
            done        <= 1'b0;
            fail        <= 1'b0;
            drain_delay <= '0;
          end
        end
        DRAIN: begin
          drain_delay <= {drain_delay[1:0], 1'b1};
          if (drained) begin
            state      <= RUN;
            bist_start <= run_mask;
            seen_busy  <= '0;
          end
        end
        default: begin
          seen_busy <= seen_busy | partition_bist_busy;
          if (finished) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= |(run_mask & partition_bist_fail);
          end
        end
      endcase
    end
  end

  // Pass test_mode to the partitions once the block has drained
  // The partitions hold their SRAMs off while they see test_mode, so requests still in flight after
  // test_mode rises would fail. In scan shift the pin passes straight through.
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_granted <= 1'b0;
    end else begin
      mode_granted <= mode_sync & (mode_granted | ((state == DRAIN) & drained));
    end
  end

  // Damaged for the partition test_mode check: the partitions see test_mode
  // as soon as it is synchronised, before the block has drained
  assign partition_test_mode = test_mode & (test_scan_enable | mode_granted | mode_sync);

  // Keep the readies low while the partitions hold their SRAMs off after a run requested by test_mode
  assign sram_hold = mode_granted;

  // Enable every partition for a run requested by test_mode
  lds_clock_gate u_run_gate (
    .clk         (clk),
    .enable      ((state == IDLE) & request),
    .test_enable (test_scan_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_mask <= register_request ? register_mask : 8'hFF;
  end

  // Keep each partition's result until the next request
  lds_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rst | ((state == IDLE) & request) | ((state == RUN) & finished)),
    .test_enable (test_scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst | (state == IDLE)) begin
      partition_fail <= '0;
    end else begin
      partition_fail <= run_mask & partition_bist_fail;
    end
  end

endmodule
