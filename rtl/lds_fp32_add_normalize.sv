// FP32 add, sum, normalize and round

module lds_fp32_add_normalize (
  input  logic        nan,
  input  logic        infinite,
  input  logic        infinite_sign,
  input  logic        zero_sign,
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic        near,
  input  logic [23:0] near_difference,
  input  logic        subtract,
  input  logic [23:0] large_significand,
  input  logic [26:0] small_significand,
  output logic [31:0] sum
);

  // Add or subtract the aligned significands of the far path
  logic [27:0] raw;

  assign raw = subtract ? ({1'b0, large_significand, 3'd0} - {1'b0, small_significand})
                        : ({1'b0, large_significand, 3'd0} + {1'b0, small_significand});

  // Normalize the far sum by at most one place
  logic [22:0] far_fraction;
  logic        far_guard;
  logic        far_sticky;
  logic [9:0]  far_exponent;

  always_comb begin
    if (raw[27]) begin
      far_fraction = raw[26:4];
      far_guard    = raw[3];
      far_sticky   = |raw[2:0];
      far_exponent = {2'b00, exponent} + 10'd1;
    end else if (raw[26]) begin
      far_fraction = raw[25:3];
      far_guard    = raw[2];
      far_sticky   = |raw[1:0];
      far_exponent = {2'b00, exponent};
    end else begin
      far_fraction = raw[24:2];
      far_guard    = raw[1];
      far_sticky   = raw[0];
      far_exponent = {2'b00, exponent} - 10'd1;
    end
  end

  // Round the far sum to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;

  always_comb begin
    round_up         = far_guard & (far_sticky | far_fraction[0]);
    rounded          = {1'b0, far_fraction} + {23'd0, round_up};
    rounded_exponent = far_exponent + {9'd0, rounded[23]};
  end

  // Count leading zeros of the near difference
  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    logic [31:0] padded;
    logic [4:0]  count;
    padded = {value, 8'hFF};
    count  = '0;
    for (int level = 4; level >= 0; level--) begin
      if ((padded >> (32 - (1 << level))) == 32'd0) begin
        count[level] = 1'b1;
        padded       = padded << (1 << level);
      end
    end
    return count;
  endfunction

  // Normalize the exact near difference
  logic [4:0]  near_zeros;
  logic [22:0] near_shifted;
  logic [9:0]  near_exponent;

  always_comb begin
    near_zeros    = leading_zeros(near_difference);
    near_shifted  = 23'(near_difference << near_zeros);
    near_exponent = {2'b00, exponent} - 10'd1 - {5'd0, near_zeros};
  end

  // Select special, flushed, saturated or normal result
  always_comb begin
    if (nan) begin
      sum = 32'h7FC0_0000;
    end else if (infinite) begin
      sum = {infinite_sign, 8'hFF, 23'd0};
    end else if (near) begin
      if (near_difference == 24'd0) begin
        sum = {zero_sign, 31'd0};
      end else if (near_exponent[9] || near_exponent == 10'd0) begin
        sum = {sign, 31'd0};
      end else begin
        sum = {sign, near_exponent[7:0], near_shifted};
      end
    end else if (raw == 28'd0) begin
      sum = {zero_sign, 31'd0};
    end else if (far_exponent[9] || far_exponent == 10'd0) begin
      sum = {sign, 31'd0};
    end else if (rounded_exponent >= 10'd255) begin
      sum = {sign, 8'hFF, 23'd0};
    end else begin
      sum = {sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
