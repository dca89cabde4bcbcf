// FP32 product, rounded fraction

module fp32_product_fraction (
    input  logic [47:0] product,
    output logic [22:0] fraction,
    output logic        fraction_carry,
    output logic        high
);

  logic [22:0] upper_fraction;
  logic        upper_carry;
  logic        upper_increment;
  logic [22:0] lower_fraction;
  logic        lower_carry;
  logic        lower_increment;

  // Round both alignments of the product at once. The leading bit is the
  // last bit of the carry-propagate add, so it only picks the result.
  assign upper_increment = product[23] & ((product[22:0] != 23'd0) | product[24]);
  assign lower_increment = product[22] & ((product[21:0] != 22'd0) | product[23]);
  assign {upper_carry, upper_fraction} = {1'b0, product[46:24]} + {23'd0, upper_increment};
  assign {lower_carry, lower_fraction} = {1'b0, product[45:23]} + {23'd0, lower_increment};

  assign high = product[47];
  assign fraction = high ? upper_fraction : lower_fraction;
  assign fraction_carry = high ? upper_carry : lower_carry;

endmodule
