// FP32 multiplication, unpack and recode

module fp32_mul_operands (
    input  logic [31:0]  a,
    input  logic [31:0]  b,
    output logic [109:0] partial
);

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_zero;
  logic        a_infinite;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        b_zero;
  logic        b_infinite;
  logic        b_nan;
  logic [12:0] negative;
  logic [12:0] single;
  logic [12:0] double;

  fp32_unpack u_unpack_a (
      .value(a),
      .sign(a_sign),
      .exponent(a_exponent),
      .significand(a_significand),
      .zero(a_zero),
      .infinite(a_infinite),
      .nan(a_nan)
  );

  fp32_unpack u_unpack_b (
      .value(b),
      .sign(b_sign),
      .exponent(b_exponent),
      .significand(b_significand),
      .zero(b_zero),
      .infinite(b_infinite),
      .nan(b_nan)
  );

  fp32_booth_encode u_encode (
      .multiplier(b_significand),
      .negative(negative),
      .single(single),
      .double(double)
  );

  fp32_mul_tree u_tree (
      .a_sign(a_sign),
      .a_exponent(a_exponent),
      .a_significand_low(a_significand),
      .a_significand_middle(a_significand),
      .a_significand_high(a_significand),
      .a_zero(a_zero),
      .a_infinite(a_infinite),
      .a_nan(a_nan),
      .b_sign(b_sign),
      .b_exponent(b_exponent),
      .b_negative_right(negative),
      .b_negative_middle(negative),
      .b_negative_left(negative),
      .b_single_right(single),
      .b_single_middle(single),
      .b_single_left(single),
      .b_double_right(double),
      .b_double_middle(double),
      .b_double_left(double),
      .b_zero(b_zero),
      .b_infinite(b_infinite),
      .b_nan(b_nan),
      .partial(partial)
  );

endmodule
