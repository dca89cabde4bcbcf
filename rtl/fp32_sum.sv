// Add or subtract aligned significands

module fp32_sum #(
    parameter int WIDTH = 24,
    parameter logic [11:0] EXPONENT_OFFSET = 12'd1,
    parameter int COUNT_WIDTH = $clog2(WIDTH + 5),
    parameter int SHIFT_COPIES = (WIDTH + 9) / 6,
    parameter int EXPONENT_COPIES = 1,
    parameter int SUMMED_WIDTH = WIDTH + 21 + COUNT_WIDTH * (SHIFT_COPIES + EXPONENT_COPIES)
) (
    input  logic [2*WIDTH+21:0]     aligned,
    output logic [SUMMED_WIDTH-1:0] summed
);

  logic                   sign;
  logic [9:0]             exponent;
  logic                   subtract;
  logic [WIDTH+2:0]       larger;
  logic [WIDTH+2:0]       smaller;
  logic [3:0]             flags;
  logic [WIDTH+3:0]       magnitude;
  logic                   carry_in_unused;
  logic [COUNT_WIDTH-1:0] leading_zeros;

  assign {sign, exponent, subtract, larger, smaller, flags} = aligned;

  // The smaller operand arrives complemented for a subtraction, and the
  // carry-in enters through an extra low bit. The larger operand comes first,
  // so the difference is never negative.
  assign {magnitude, carry_in_unused} = {1'b0, larger, 1'b1} + {subtract, smaller, subtract};

  fp32_leading_zeros #(.WIDTH(WIDTH + 4), .COUNT_WIDTH(COUNT_WIDTH)) u_leading_zeros (
      .value(magnitude),
      .count(leading_zeros)
  );

  // The count is repeated for each slice of the shifter, so that no register
  // bit of the next stage drives the whole word.
  assign summed = {magnitude, {2'b00, exponent} + EXPONENT_OFFSET, {(SHIFT_COPIES + EXPONENT_COPIES){leading_zeros}}, sign, flags};

endmodule
