// Atomic unit

module lds_atomic_unit (
  input  logic        clk,
  input  logic        test_scan_enable,
  input  logic        start,
  input  logic        float_add,
  input  logic [31:0] old_word,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // Add integers
  logic [31:0] word;

  assign word = old_word + operand;

  // Unpack and align FP32 operands
  logic        nan;
  logic        infinite;
  logic        infinite_sign;
  logic        zero_sign;
  logic        sign;
  logic [7:0]  exponent;
  logic        near;
  logic [23:0] near_difference;
  logic        subtract;
  logic [23:0] large_significand;
  logic [26:0] small_significand;

  lds_fp32_add_align u_align (
    .left              (old_word),
    .right             (operand),
    .nan               (nan),
    .infinite          (infinite),
    .infinite_sign     (infinite_sign),
    .zero_sign         (zero_sign),
    .sign              (sign),
    .exponent          (exponent),
    .near              (near),
    .near_difference   (near_difference),
    .subtract          (subtract),
    .large_significand (large_significand),
    .small_significand (small_significand)
  );

  // Register stage 1
  logic        stage_clock;
  logic        stage_float;
  logic [31:0] stage_word;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_infinite_sign;
  logic        stage_zero_sign;
  logic        stage_sign;
  logic [7:0]  stage_exponent;
  logic        stage_near;
  logic [23:0] stage_near_difference;
  logic        stage_subtract;
  logic [23:0] stage_large;
  logic [26:0] stage_small;

  lds_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_scan_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_float           <= float_add;
    stage_word            <= word;
    stage_nan             <= nan;
    stage_infinite        <= infinite;
    stage_infinite_sign   <= infinite_sign;
    stage_zero_sign       <= zero_sign;
    stage_sign            <= sign;
    stage_exponent        <= exponent;
    stage_near            <= near;
    stage_near_difference <= near_difference;
    stage_subtract        <= subtract;
    stage_large           <= large_significand;
    stage_small           <= small_significand;
  end

  // Add, normalize and round FP32
  logic [31:0] float_sum;

  lds_fp32_add_normalize u_normalize (
    .nan               (stage_nan),
    .infinite          (stage_infinite),
    .infinite_sign     (stage_infinite_sign),
    .zero_sign         (stage_zero_sign),
    .sign              (stage_sign),
    .exponent          (stage_exponent),
    .near              (stage_near),
    .near_difference   (stage_near_difference),
    .subtract          (stage_subtract),
    .large_significand (stage_large),
    .small_significand (stage_small),
    .sum               (float_sum)
  );

  assign result = stage_float ? float_sum : stage_word;

endmodule
