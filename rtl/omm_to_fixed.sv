// Barycentric to 16-bit fixed point

module omm_to_fixed (
    input  logic [31:0] value,
    output logic [15:0] fixed
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic        at_least_one;
  logic        below_step;
  logic [3:0]  shift;
  logic [15:0] significand;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // classify
  assign is_nan = (exponent == 8'hFF) && (fraction != '0);
  assign at_least_one = exponent >= 8'd127;
  assign below_step = exponent < 8'd111;

  // Shift by 126 - exponent, which lies in 0 to 15 for exponents 111 to 126.
  assign shift = 4'd14 - exponent[3:0];
  assign significand = {1'b1, fraction[22:8]};

  // Clamp one and above to 0xFFFF rather than 0x10000. Both give the last
  // column or row, where the subtriangle is always upright, so the index is the same.
  always_comb begin
    if (is_nan || sign || below_step) begin
      fixed = '0;
    end else if (at_least_one) begin
      fixed = 16'hFFFF;
    end else begin
      fixed = significand >> shift;
    end
  end

endmodule
