// FP32 operand unpack

module fp32_unpack (
    input  logic [31:0] value,
    output logic        sign,
    output logic [7:0]  exponent,
    output logic [23:0] significand,
    output logic        zero,
    output logic        infinite,
    output logic        nan
);

  logic exponent_zero;
  logic exponent_ones;
  logic fraction_zero;

  assign exponent_zero = (value[30:23] == 8'd0);
  assign exponent_ones = (value[30:23] == 8'hFF);
  assign fraction_zero = (value[22:0] == 23'd0);

  // read subnormals as zero of the same sign
  assign sign = value[31];
  assign exponent = exponent_zero ? 8'd0 : value[30:23];
  assign significand = exponent_zero ? 24'd0 : {1'b1, value[22:0]};
  assign zero = exponent_zero;
  assign infinite = exponent_ones & fraction_zero;
  assign nan = exponent_ones & ~fraction_zero;

endmodule
