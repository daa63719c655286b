// Memory BIST, March C-

module lds_mbist (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_scan_enable,
  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic            fail,
  output logic            active,
  output logic            sram_write,
  output logic [7:0]      sram_address,
  output logic            sram_data,
  input  logic [255:0]    read_data
);

  logic [2:0] element;
  logic       second;
  logic       check;
  logic       check_expect;

  // Decode the access of the current element
  logic read;
  logic expect_one;
  logic write_one;
  logic descending;
  logic last_access;
  logic last_address;

  always_comb begin
    read         = (element == 3'd5) | ((element != 3'd0) & ~second);
    expect_one   = (element == 3'd2) | (element == 3'd4);
    write_one    = (element == 3'd1) | (element == 3'd3);
    descending   = (element == 3'd3) | (element == 3'd4);
    last_access  = (element == 3'd0) | (element == 3'd5) | second;
    last_address = descending ? (sram_address == 8'h00) : (sram_address == 8'hFF);
  end

  assign sram_write = ~read;
  assign sram_data  = write_one;

  // Step through addresses and elements
  logic sequence_clock;
  logic launch;

  assign launch = start & ~busy;

  lds_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | launch | active),
    .test_enable (test_scan_enable),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (rst) begin
      active       <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      sram_address <= '0;
    end else if (launch) begin
      active       <= 1'b1;
      element      <= '0;
      second       <= 1'b0;
      sram_address <= '0;
    end else if (!last_access) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        sram_address <= descending ? sram_address - 8'd1 : sram_address + 8'd1;
      end else if (element == 3'd5) begin
        active <= 1'b0;
      end else begin
        element      <= element + 3'd1;
        sram_address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
      end
    end
  end

  // Compare read data one cycle after each read
  logic mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int s = 0; s < 8; s++) begin
      mismatch = mismatch | (|(read_data[32*s +: 32] ^ {32{check_expect}}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check        <= 1'b0;
      check_expect <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      check        <= active & read;
      check_expect <= expect_one;
      if (launch) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        if (check & mismatch) begin
          fail <= 1'b1;
        end
        if (busy & ~active & ~check) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
