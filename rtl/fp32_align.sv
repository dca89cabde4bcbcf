// Operand swap and alignment for addition

module fp32_align #(
    parameter int WIDTH = 24
) (
    input  logic             sign_a,
    input  logic [9:0]       exponent_a,
    input  logic [WIDTH-1:0] significand_a,
    input  logic             sign_b,
    input  logic [9:0]       exponent_b,
    input  logic [WIDTH-1:0] significand_b,
    output logic             sign,
    output logic [9:0]       exponent,
    output logic             subtract,
    output logic [WIDTH+2:0] larger,
    output logic [WIDTH+2:0] smaller
);

  logic             a_larger;
  logic [WIDTH-1:0] small_significand;
  logic [9:0]       distance;
  logic [2*WIDTH+5:0] shifted;
  logic             sticky;
  logic [WIDTH+2:0] aligned_small;

  // order the operands by magnitude, so the difference is never negative
  assign a_larger = {exponent_a, significand_a} >= {exponent_b, significand_b};
  assign sign = a_larger ? sign_a : sign_b;
  assign exponent = a_larger ? exponent_a : exponent_b;
  assign subtract = sign_a ^ sign_b;
  assign larger = {(a_larger ? significand_a : significand_b), 3'b000};
  assign small_significand = a_larger ? significand_b : significand_a;
  assign distance = a_larger ? (exponent_a - exponent_b) : (exponent_b - exponent_a);

  // shift the smaller operand right and keep a sticky bit
  always_comb begin
    if (distance > 10'(WIDTH + 3)) begin
      shifted = {{(WIDTH + 3){1'b0}}, small_significand, 3'b000};
      sticky = (small_significand != '0);
      aligned_small = {{(WIDTH + 2){1'b0}}, sticky};
    end else begin
      shifted = {small_significand, 3'b000, {(WIDTH + 3){1'b0}}} >> distance;
      sticky = (shifted[WIDTH+2:0] != '0);
      aligned_small = {shifted[2*WIDTH+5:WIDTH+4], shifted[WIDTH+3] | sticky};
    end
  end

  // Complement the smaller operand here for a subtraction. The adder then
  // needs subtract only as its carry-in, and no register bit fans out to
  // every bit of the adder.
  assign smaller = aligned_small ^ {(WIDTH + 3){subtract}};

endmodule
