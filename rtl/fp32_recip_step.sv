// Radix-4 reciprocal step

module fp32_recip_step #(
    parameter bit SELECT = 1'b1
) (
    input  logic [27:0] residual_sum,
    input  logic [27:0] residual_carry,
    input  logic [23:0] divisor,
    input  logic [7:0]  negated_threshold_plus_2,
    input  logic [7:0]  negated_threshold_plus_1,
    input  logic [7:0]  negated_threshold_zero,
    input  logic [7:0]  negated_threshold_minus_1,
    input  logic [1:0]  given_positive_digit,
    input  logic [1:0]  given_negative_digit,

    output logic [27:0] next_residual_sum,
    output logic [27:0] next_residual_carry,
    output logic [1:0]  positive_digit,
    output logic [1:0]  negative_digit
);

  logic [27:0] shifted_sum;
  logic [27:0] shifted_carry;
  logic [7:0]  estimate_sum;
  logic [7:0]  estimate_carry;
  logic        at_least_plus_2;
  logic        at_least_plus_1;
  logic        at_least_zero;
  logic        at_least_minus_1;
  logic        digit_plus_2;
  logic        digit_plus_1;
  logic        digit_minus_1;
  logic        digit_minus_2;
  logic [27:0] single_multiple;
  logic [27:0] double_multiple;
  logic [27:0] addend;
  logic [27:0] sum_bits;
  logic [27:0] carry_bits;

  // Scale the residual by the radix
  assign shifted_sum = {residual_sum[25:0], 2'b00};
  assign shifted_carry = {residual_carry[25:0], 2'b00};

  // Take four integer and four fraction bits as the estimate
  assign estimate_sum = shifted_sum[27:20];
  assign estimate_carry = shifted_carry[27:20];

  // Compare the estimate against each threshold
  fp32_recip_compare u_compare_plus_2 (
      .estimate_sum      (estimate_sum),
      .estimate_carry    (estimate_carry),
      .negated_threshold (negated_threshold_plus_2),
      .at_least          (at_least_plus_2)
  );

  fp32_recip_compare u_compare_plus_1 (
      .estimate_sum      (estimate_sum),
      .estimate_carry    (estimate_carry),
      .negated_threshold (negated_threshold_plus_1),
      .at_least          (at_least_plus_1)
  );

  fp32_recip_compare u_compare_zero (
      .estimate_sum      (estimate_sum),
      .estimate_carry    (estimate_carry),
      .negated_threshold (negated_threshold_zero),
      .at_least          (at_least_zero)
  );

  fp32_recip_compare u_compare_minus_1 (
      .estimate_sum      (estimate_sum),
      .estimate_carry    (estimate_carry),
      .negated_threshold (negated_threshold_minus_1),
      .at_least          (at_least_minus_1)
  );

  // Decode the quotient digit, or take the one selected ahead; zero needs no signal
  if (SELECT) begin : decode
    assign digit_plus_2 = at_least_plus_2;
    assign digit_plus_1 = at_least_plus_1 & ~at_least_plus_2;
    assign digit_minus_1 = at_least_minus_1 & ~at_least_zero;
    assign digit_minus_2 = ~at_least_minus_1;
  end else begin : given
    assign digit_plus_2 = given_positive_digit[1];
    assign digit_plus_1 = given_positive_digit[0];
    assign digit_minus_1 = given_negative_digit[0];
    assign digit_minus_2 = given_negative_digit[1];
  end

  // Select the divisor multiple, inverted for a positive digit
  assign single_multiple = {4'b0000, divisor};
  assign double_multiple = {3'b000, divisor, 1'b0};
  assign addend = ({28{digit_plus_2}} & ~double_multiple)
                | ({28{digit_plus_1}} & ~single_multiple)
                | ({28{digit_minus_1}} & single_multiple)
                | ({28{digit_minus_2}} & double_multiple);

  // Add in carry-save form; a positive digit completes its negation in the free carry bit
  assign sum_bits = shifted_sum ^ shifted_carry ^ addend;
  assign carry_bits = (shifted_sum & shifted_carry)
                    | (shifted_sum & addend)
                    | (shifted_carry & addend);
  assign next_residual_sum = sum_bits;
  assign next_residual_carry = {carry_bits[26:0], digit_plus_2 | digit_plus_1};

  // Split the digit by sign for the quotient registers
  assign positive_digit = {digit_plus_2, digit_plus_1};
  assign negative_digit = {digit_minus_2, digit_minus_1};

endmodule
