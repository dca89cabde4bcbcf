// Exact product with its leading one at the top

module fp32_product_normalize (
    input  logic [47:0] product,
    input  logic [9:0]  exponent,
    input  logic        zero,
    output logic [47:0] normalized,
    output logic [9:0]  normalized_exponent
);

  // a zero product gets exponent zero, so it orders below every other value
  assign normalized = product[47] ? product : {product[46:0], 1'b0};
  assign normalized_exponent = zero ? 10'd0 : exponent + {9'd0, product[47]};

endmodule
