// Register file

module lds_reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_request,
  input  logic        test_scan_enable,

  input  logic        request_level,
  output logic        ack_level,
  input  logic        access_write,
  input  logic [3:0]  access_address,
  input  logic [8:0]  access_data,
  output logic [31:0] read_data,

  output logic        swizzle,
  output logic        priority_fixed,
  output logic        priority_far,
  output logic        bist_request,
  output logic [7:0]  bist_request_mask,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  partition_fail,
  input  logic        near_idle,
  input  logic        far_idle
);

  localparam logic [3:0] LDS_CONTROL  = 4'h0;
  localparam logic [3:0] BIST_CONTROL = 4'h1;
  localparam logic [3:0] BIST_STATUS  = 4'h2;
  localparam logic [3:0] UNIT_STATUS  = 4'h3;

  logic        request_sync;
  logic        access;
  logic        write_control;
  logic        write_bist;
  logic        mask_clk;
  logic        read_clk;
  logic [31:0] read_value;
  logic [7:0]  partition_mask;

  // Synchronise the request
  lds_sync u_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Perform an access once, outside core reset
  assign access        = request_sync & ~ack_level & ~reset_request & ~rst;
  assign write_control = access & access_write & (access_address == LDS_CONTROL);
  assign write_bist    = access & access_write & (access_address == BIST_CONTROL);
  assign bist_request  = write_bist & access_data[8];

  // Run the partitions named in the same write as START
  assign bist_request_mask = access_data[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (~request_sync) begin
      ack_level <= 1'b0;
    end
  end

  // LDS_CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      swizzle        <= 1'b0;
      priority_fixed <= 1'b0;
      priority_far   <= 1'b0;
    end else if (write_control) begin
      swizzle        <= access_data[0];
      priority_fixed <= access_data[1];
      priority_far   <= access_data[2];
    end
  end

  // BIST_CONTROL
  lds_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (rst | write_bist),
    .test_enable (test_scan_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      partition_mask <= 8'hFF;
    end else begin
      partition_mask <= access_data[7:0];
    end
  end

  // Read the addressed register as it was before the access
  always_comb begin
    case (access_address)
      LDS_CONTROL:  read_value = {29'd0, priority_far, priority_fixed, swizzle};
      BIST_CONTROL: read_value = {24'd0, partition_mask};
      BIST_STATUS:  read_value = {16'd0, partition_fail, 5'd0, bist_fail, bist_done, bist_busy};
      UNIT_STATUS:  read_value = {30'd0, far_idle, near_idle};
      default:      read_value = '0;
    endcase
  end

  lds_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
