// Residual estimate compare

module fp32_recip_compare (
    input  logic [7:0] estimate_sum,
    input  logic [7:0] estimate_carry,
    input  logic [7:0] negated_threshold,
    output logic       at_least
);

  logic [7:0] partial_sum;
  logic [7:0] partial_carry;
  logic [7:0] difference;

  // Reduce the three operands to two
  assign partial_sum = estimate_sum ^ estimate_carry ^ negated_threshold;
  assign partial_carry = {(estimate_sum[6:0] & estimate_carry[6:0])
                        | (estimate_sum[6:0] & negated_threshold[6:0])
                        | (estimate_carry[6:0] & negated_threshold[6:0]), 1'b0};

  // Keep only the sign of the difference
  assign difference = partial_sum + partial_carry;
  assign at_least = ~difference[7];

endmodule
