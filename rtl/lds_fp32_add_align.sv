// FP32 add, unpack and align

module lds_fp32_add_align (
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic        nan,
  output logic        infinite,
  output logic        infinite_sign,
  output logic        zero_sign,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic        near,
  output logic [23:0] near_difference,
  output logic        subtract,
  output logic [23:0] large_significand,
  output logic [26:0] small_significand
);

  logic [7:0]  left_exponent;
  logic [7:0]  right_exponent;
  logic        left_normal;
  logic        right_normal;
  logic        left_special;
  logic        right_special;
  logic        left_infinite;
  logic        right_infinite;
  logic [23:0] left_significand;
  logic [23:0] right_significand;

  // Unpack; a zero exponent marks a zero or a flushed subnormal
  always_comb begin
    left_exponent     = left[30:23];
    right_exponent    = right[30:23];
    left_normal       = |left_exponent;
    right_normal      = |right_exponent;
    left_special      = &left_exponent;
    right_special     = &right_exponent;
    left_infinite     = left_special & ~(|left[22:0]);
    right_infinite    = right_special & ~(|right[22:0]);
    left_significand  = {left_normal, left[22:0]};
    right_significand = {right_normal, right[22:0]};
  end

  // Classify special results
  assign nan           = (left_special & (|left[22:0])) | (right_special & (|right[22:0]))
                       | (left_infinite & right_infinite & (left[31] ^ right[31]));
  assign infinite      = left_infinite | right_infinite;
  assign infinite_sign = left_infinite ? left[31] : right[31];
  assign zero_sign     = left[31] & right[31];
  assign subtract      = left[31] ^ right[31];

  // Compare magnitudes; a flushed subnormal only meets larger operands or another zero
  logic left_larger;

  assign left_larger = left[30:0] >= right[30:0];

  // Subtract exponents both ways
  logic [7:0] left_minus_right;
  logic [7:0] right_minus_left;

  always_comb begin
    left_minus_right = left_exponent - right_exponent;
    right_minus_left = right_exponent - left_exponent;
  end

  // Align both ways, with the sticky bit taken from the unshifted significand
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] distance,
                                       input logic zero);
    logic [25:0] shifted;
    logic [23:0] below;
    logic        far_out;
    far_out = |distance[7:5];
    shifted = {significand, 2'b00} >> distance[4:0];
    for (int i = 0; i < 24; i++) begin
      below[i] = far_out | (distance[4:0] > 5'(i + 2));
    end
    if (zero) begin
      return '0;
    end else if (far_out) begin
      return {26'd0, |significand};
    end else begin
      return {shifted, |(significand & below)};
    end
  endfunction

  logic [26:0] right_aligned;
  logic [26:0] left_aligned;

  always_comb begin
    right_aligned = align(right_significand, left_minus_right, ~right_normal);
    left_aligned  = align(left_significand, right_minus_left, ~left_normal);
  end

  // Subtract close operands of both orders in full
  logic [23:0] near_left_same;
  logic [23:0] near_right_same;
  logic [24:0] near_left_above;
  logic [24:0] near_right_above;
  logic        same_exponent;
  logic        left_above;
  logic        right_above;

  always_comb begin
    near_left_same   = {left[22:0], 1'b0}  - {right[22:0], 1'b0};
    near_right_same  = {right[22:0], 1'b0} - {left[22:0], 1'b0};
    near_left_above  = {1'b1, left[22:0], 1'b0}  - {2'b01, right[22:0]};
    near_right_above = {1'b1, right[22:0], 1'b0} - {2'b01, left[22:0]};
    same_exponent    = left_exponent == right_exponent;
    left_above       = left_minus_right == 8'd1;
    right_above      = right_minus_left == 8'd1;
  end

  // Take the near path when the difference loses its leading bit, so that no rounding is needed
  always_comb begin
    near = subtract & left_normal & right_normal
         & (same_exponent
            | (left_above & ~near_left_above[24])
            | (right_above & ~near_right_above[24]));
    if (same_exponent) begin
      near_difference = left_larger ? near_left_same : near_right_same;
    end else begin
      near_difference = left_above ? near_left_above[23:0] : near_right_above[23:0];
    end
  end

  // Order the operands by magnitude
  always_comb begin
    sign              = left_larger ? left[31] : right[31];
    exponent          = left_larger ? left_exponent : right_exponent;
    large_significand = left_larger ? (left_normal ? left_significand : 24'd0)
                                    : (right_normal ? right_significand : 24'd0);
    small_significand = left_larger ? right_aligned : left_aligned;
  end

endmodule
