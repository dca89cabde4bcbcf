// FP32 product rounding

module fp32_product_round (
    input  logic [47:0] product,
    input  logic        sign,
    input  logic [9:0]  exponent,
    input  logic        zero,
    input  logic        infinite,
    input  logic        nan,
    output logic [31:0] result
);

  logic [22:0] fraction;
  logic        fraction_carry;
  logic        high;

  fp32_product_fraction u_fraction (
      .product(product),
      .fraction(fraction),
      .fraction_carry(fraction_carry),
      .high(high)
  );

  fp32_product_pack u_pack (
      .fraction(fraction),
      .fraction_carry(fraction_carry),
      .high(high),
      .sign(sign),
      .exponent(exponent),
      .zero(zero),
      .infinite(infinite),
      .nan(nan),
      .result(result)
  );

endmodule
