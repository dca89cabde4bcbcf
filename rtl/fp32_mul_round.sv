// FP32 multiplication, carry-propagate add and rounding

module fp32_mul_round (
    input  logic [109:0] partial,
    output logic [31:0]  result
);

  logic [47:0] sum;
  logic [47:0] carry;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;
  logic        infinite;
  logic        nan;

  assign {sum, carry, sign, exponent, zero, infinite, nan} = partial;

  fp32_product_round u_round (
      .product(sum + carry),
      .sign(sign),
      .exponent(exponent),
      .zero(zero),
      .infinite(infinite),
      .nan(nan),
      .result(result)
  );

endmodule
