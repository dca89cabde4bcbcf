// Box operand alignment

module box_align (
    input  logic               a_sign,
    input  logic signed [10:0] a_exponent,
    input  logic [23:0]        a_significand,
    input  logic               b_sign,
    input  logic signed [10:0] b_exponent,
    input  logic [23:0]        b_significand,

    output logic               subtract,
    output logic               sign,
    output logic signed [10:0] exponent,
    output logic [23:0]        larger,
    output logic [26:0]        smaller
);

  logic        a_larger;
  logic [23:0] small_significand;
  logic [11:0] shift;
  logic [4:0]  shift_limited;
  logic [53:0] shifted;
  logic        sticky;

  // Order by magnitude
  assign a_larger = (a_exponent > b_exponent) | ((a_exponent == b_exponent) & (a_significand >= b_significand));
  assign subtract = a_sign ^ b_sign;
  assign sign = a_larger ? a_sign : b_sign;
  assign exponent = a_larger ? a_exponent : b_exponent;
  assign larger = a_larger ? a_significand : b_significand;
  assign small_significand = a_larger ? b_significand : a_significand;

  // Shift the smaller operand right, keeping guard, round and sticky
  assign shift = a_larger ? 12'(a_exponent - b_exponent) : 12'(b_exponent - a_exponent);
  assign shift_limited = (shift > 12'd27) ? 5'd27 : shift[4:0];
  assign shifted = {small_significand, 30'd0} >> shift_limited;
  assign sticky = |shifted[26:0];
  assign smaller = {shifted[53:28], shifted[27] | sticky};

endmodule
