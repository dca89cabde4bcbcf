// FP32 multiplication, partial products and carry-save tree

module fp32_mul_tree (
    input  logic        a_sign,
    input  logic [7:0]  a_exponent,
    input  logic [23:0] a_significand_low,
    input  logic [23:0] a_significand_middle,
    input  logic [23:0] a_significand_high,
    input  logic        a_zero,
    input  logic        a_infinite,
    input  logic        a_nan,
    input  logic        b_sign,
    input  logic [7:0]  b_exponent,
    input  logic [12:0] b_negative_right,
    input  logic [12:0] b_negative_middle,
    input  logic [12:0] b_negative_left,
    input  logic [12:0] b_single_right,
    input  logic [12:0] b_single_middle,
    input  logic [12:0] b_single_left,
    input  logic [12:0] b_double_right,
    input  logic [12:0] b_double_middle,
    input  logic [12:0] b_double_left,
    input  logic        b_zero,
    input  logic        b_infinite,
    input  logic        b_nan,
    output logic [109:0] partial
);

  logic [47:0] sum;
  logic [47:0] carry;
  logic        zero;
  logic        infinite;
  logic        nan;

  fp32_booth_array u_array (
      .multiplicand_low(a_significand_low),
      .multiplicand_middle(a_significand_middle),
      .multiplicand_high(a_significand_high),
      .negative_right(b_negative_right),
      .negative_middle(b_negative_middle),
      .negative_left(b_negative_left),
      .single_right(b_single_right),
      .single_middle(b_single_middle),
      .single_left(b_single_left),
      .double_right(b_double_right),
      .double_middle(b_double_middle),
      .double_left(b_double_left),
      .sum(sum),
      .carry(carry)
  );

  fp32_product_special u_special (
      .a_zero(a_zero),
      .a_infinite(a_infinite),
      .a_nan(a_nan),
      .b_zero(b_zero),
      .b_infinite(b_infinite),
      .b_nan(b_nan),
      .zero(zero),
      .infinite(infinite),
      .nan(nan)
  );

  assign partial = {sum, carry, a_sign ^ b_sign, {2'b00, a_exponent} + {2'b00, b_exponent}, zero, infinite, nan};

endmodule
