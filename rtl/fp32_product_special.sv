// Special cases of an exact product

module fp32_product_special (
    input  logic a_zero,
    input  logic a_infinite,
    input  logic a_nan,
    input  logic b_zero,
    input  logic b_infinite,
    input  logic b_nan,
    output logic zero,
    output logic infinite,
    output logic nan
);

  // infinity times zero is NaN
  assign nan = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
  assign infinite = (a_infinite | b_infinite) & ~nan;
  assign zero = (a_zero | b_zero) & ~nan;

endmodule
