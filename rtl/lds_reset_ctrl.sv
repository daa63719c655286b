// Core reset sequencing

module lds_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic reset_request,
  output logic response_stop,
  output logic core_reset,
  output logic partition_reset
);

  logic        rst_n_sync;
  logic [13:0] request_delay;

  // Synchronise the core reset
  lds_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign reset_request = ~rst_n_sync;

  // Delay the request by a shift chain
  // A chain rather than a counter, so that it settles from an unknown power-up state.
  always_ff @(posedge clk) begin
    request_delay <= {request_delay[12:0], reset_request};
  end

  // Stop responses with the readies, and reset the top 2 cycles later
  // The far section keeps taking the two requests still in the link until its reset. The
  // partitions' reset follows 12 cycles later, and all of them release together.
  always_ff @(posedge clk) begin
    response_stop   <= reset_request;
    core_reset      <= reset_request & request_delay[1];
    partition_reset <= reset_request & request_delay[13];
  end

endmodule
