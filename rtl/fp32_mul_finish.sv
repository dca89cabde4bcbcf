// FP32 multiplication, high half of the add and rounding

module fp32_mul_finish (
    input  logic [86:0] split,
    output logic [31:0] result
);

  logic [23:0] sum_high;
  logic [23:0] carry_high;
  logic [24:0] low;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;
  logic        infinite;
  logic        nan;
  logic [23:0] high;
  logic        carry_in_unused;

  assign {sum_high, carry_high, low, sign, exponent, zero, infinite, nan} = split;

  // add the high halves with the carry from the low half
  assign {high, carry_in_unused} = {sum_high, 1'b1} + {carry_high, low[24]};

  fp32_product_round u_round (
      .product({high, low[23:0]}),
      .sign(sign),
      .exponent(exponent),
      .zero(zero),
      .infinite(infinite),
      .nan(nan),
      .result(result)
  );

endmodule
