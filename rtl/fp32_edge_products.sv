// Edge function, exact products and their special cases

module fp32_edge_products (
    input  logic [109:0] first_partial,
    input  logic [109:0] second_partial,
    output logic [121:0] products
);

  logic [1:0][47:0] sum;
  logic [1:0][47:0] carry;
  logic [1:0]       sign;
  logic [1:0][9:0]  exponent;
  logic [1:0]       zero;
  logic [1:0]       infinite;
  logic [1:0]       nan;
  logic [1:0][47:0] normalized;
  logic [1:0][9:0]  normalized_exponent;
  logic             second_sign;

  assign {sum[0], carry[0], sign[0], exponent[0], zero[0], infinite[0], nan[0]} = first_partial;
  assign {sum[1], carry[1], sign[1], exponent[1], zero[1], infinite[1], nan[1]} = second_partial;

  // subtract the second product
  assign second_sign = ~sign[1];

  for (genvar i = 0; i < 2; i++) begin : g_normalize
    fp32_product_normalize u_normalize (
        .product(sum[i] + carry[i]),
        .exponent(exponent[i]),
        .zero(zero[i]),
        .normalized(normalized[i]),
        .normalized_exponent(normalized_exponent[i])
    );
  end

  // opposite infinities cancel to NaN
  assign products = {normalized[0], normalized_exponent[0], sign[0],
                     normalized[1], normalized_exponent[1], second_sign,
                     zero[0] & zero[1] & sign[0] & second_sign,
                     infinite[0] | infinite[1],
                     infinite[0] ? sign[0] : second_sign,
                     nan[0] | nan[1] | (infinite[0] & infinite[1] & (sign[0] ^ second_sign))};

endmodule
