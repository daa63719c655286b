// Register port front end

module lds_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_scan_enable,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [8:0]  access_data,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  logic reg_rst_n_sync;
  logic front_reset;
  logic ack_sync;
  logic req_in;
  logic start;
  logic finish;
  logic access_clk;
  logic rdata_clk;

  // Synchronise the reset and the core's acknowledge
  lds_sync u_reset_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_rst_n_sync)
  );

  lds_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  assign front_reset = ~reg_rst_n_sync;

  // Start an access once the previous handshake is complete
  assign start  = req_in & ~request_level & ~reg_ack & ~ack_sync;
  assign finish = request_level & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      req_in        <= 1'b0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      req_in <= reg_req;
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (~req_in & ~ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the access while the core performs it
  lds_clock_gate u_access_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= reg_write;
    access_address <= reg_addr;
    access_data    <= reg_wdata[8:0];
  end

  // Take the read data while the core holds it
  lds_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (test_scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

endmodule
