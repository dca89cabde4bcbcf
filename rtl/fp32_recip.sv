// Iterative FP32 reciprocal

module fp32_recip (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        start,
    input  logic [31:0] divisor,
    output logic        ready,

    output logic        releasing,
    output logic        rounding,
    output logic [31:0] quotient
);

  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INFINITY = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  logic        divisor_gated_clk;
  logic [31:0] setup_divisor;
  logic        setup_phase;
  logic [7:0]  divisor_exponent;
  logic [22:0] divisor_fraction;
  logic        divisor_exact;
  logic [7:0]  start_exponent;
  logic        start_underflow;
  logic [1:0]  start_class;

  logic [7:0]  start_negated_threshold [4];
  logic [3:0]  start_leading_digits;
  logic [27:0] start_multiple_high;
  logic [27:0] start_multiple_low;
  logic        start_multiple_low_negative;
  logic [27:0] leading_residual_sum;
  logic [27:0] leading_residual_carry;
  logic [27:0] setup_residual_sum;
  logic [27:0] setup_residual_carry;
  logic [1:0]  setup_positive_digit;
  logic [1:0]  setup_negative_digit;

  logic        setup_gated_clk;
  logic [27:0] first_residual_sum;
  logic [27:0] first_residual_carry;
  logic [5:0]  first_positive_digits;
  logic [1:0]  first_negative_digit;
  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic        operand_exact;
  logic [1:0]  operand_class;
  logic [22:0] operand_fraction;
  logic [7:0]  negated_threshold [4];

  logic        iteration_gated_clk;
  logic [4:0]  iterate_phase;
  logic [5:0]  first_select;
  logic        finishing;
  logic [27:0] residual_sum;
  logic [27:0] residual_carry;
  logic [25:0] positive_digits;
  logic [25:0] negative_digits;
  logic [27:0] step_residual_sum;
  logic [27:0] step_residual_carry;
  logic [21:0] held_positive_digits;
  logic [21:0] held_negative_digits;
  logic [27:0] middle_residual_sum;
  logic [27:0] middle_residual_carry;
  logic [1:0]  first_step_positive;
  logic [1:0]  first_step_negative;
  logic [27:0] next_residual_sum;
  logic [27:0] next_residual_carry;
  logic [1:0]  second_selected_positive;
  logic [1:0]  second_selected_negative;
  logic [1:0]  second_step_positive;
  logic [1:0]  second_step_negative;

  logic        round_gated_clk;
  logic        round_sign;
  logic [7:0]  round_exponent;
  logic        round_exact;
  logic [1:0]  round_class;
  logic [27:0] remainder;
  logic [25:0] truncated;
  logic [22:0] rounded_fraction;
  logic [31:0] packed_quotient;
  logic        quotient_gated_clk;

  // Register the divisor; the table and the third digit follow a cycle later
  clock_gate u_divisor_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (divisor_gated_clk)
  );

  always_ff @(posedge divisor_gated_clk) begin
    setup_divisor <= divisor;
  end

  // Classify the divisor
  assign divisor_exponent = setup_divisor[30:23];
  assign divisor_fraction = setup_divisor[22:0];
  assign divisor_exact = divisor_fraction == 23'd0;

  // Find the result exponent; only a power of two keeps the larger one
  always_comb begin
    if (divisor_exact) begin
      start_exponent = 8'd254 - divisor_exponent;
      start_underflow = divisor_exponent >= 8'd254;
    end else begin
      start_exponent = 8'd253 - divisor_exponent;
      start_underflow = divisor_exponent >= 8'd253;
    end
  end

  always_comb begin
    if (divisor_exponent == 8'd255) begin
      start_class = divisor_exact ? CLASS_ZERO : CLASS_NAN;
    end else if (divisor_exponent == 8'd0) begin
      start_class = CLASS_INFINITY;
    end else if (start_underflow) begin
      start_class = CLASS_ZERO;
    end else begin
      start_class = CLASS_NORMAL;
    end
  end

  // Look up the selection thresholds, in sixteenths, by the top divisor bits
  function automatic logic [31:0] thresholds(input logic [2:0] interval);
    case (interval)
      3'd0: thresholds = {8'sd12, 8'sd4, -8'sd4, -8'sd13};
      3'd1: thresholds = {8'sd14, 8'sd4, -8'sd5, -8'sd15};
      3'd2: thresholds = {8'sd15, 8'sd4, -8'sd5, -8'sd16};
      3'd3: thresholds = {8'sd16, 8'sd4, -8'sd6, -8'sd18};
      3'd4: thresholds = {8'sd18, 8'sd6, -8'sd6, -8'sd20};
      3'd5: thresholds = {8'sd20, 8'sd6, -8'sd6, -8'sd20};
      3'd6: thresholds = {8'sd20, 8'sd8, -8'sd8, -8'sd22};
      default: thresholds = {8'sd24, 8'sd8, -8'sd8, -8'sd24};
    endcase
  endfunction

  // Negate the thresholds so that each compare is a single add
  always_comb begin
    logic [31:0] start_table;
    logic [31:0] operand_table;
    start_table = thresholds(divisor_fraction[22:20]);
    operand_table = thresholds(operand_fraction[22:20]);
    for (int k = 0; k < 4; k++) begin
      start_negated_threshold[k] = -start_table[31 - 8 * k -: 8];
      negated_threshold[k] = -operand_table[31 - 8 * k -: 8];
    end
  end

  // Take the first two digits together from the top five fraction bits. The
  // residual starts at 1/4, so 4 - (4 q1 + q2) d is known without a step.
  always_comb begin
    if (divisor_fraction[22:18] <= 5'd1) begin
      start_leading_digits = 4'd8;
    end else if (divisor_fraction[22:18] <= 5'd7) begin
      start_leading_digits = 4'd7;
    end else if (divisor_fraction[22:18] <= 5'd14) begin
      start_leading_digits = 4'd6;
    end else if (divisor_fraction[22:18] <= 5'd24) begin
      start_leading_digits = 4'd5;
    end else begin
      start_leading_digits = 4'd4;
    end
  end

  // Split the multiple into 8d or 4d and a small rest of -d, 0, d or 2d
  always_comb begin
    logic [27:0] single_multiple;
    single_multiple = {4'b0000, 1'b1, divisor_fraction};
    if (start_leading_digits >= 4'd7) begin
      start_multiple_high = ~(single_multiple << 3);
    end else begin
      start_multiple_high = ~(single_multiple << 2);
    end
    start_multiple_low_negative = 1'b0;
    case (start_leading_digits)
      4'd7: start_multiple_low = single_multiple;
      4'd5: begin
        start_multiple_low = ~single_multiple;
        start_multiple_low_negative = 1'b1;
      end
      4'd6: begin
        start_multiple_low = ~(single_multiple << 1);
        start_multiple_low_negative = 1'b1;
      end
      default: start_multiple_low = 28'd0;
    endcase
  end

  // Add 4, the inverted multiples and their increments in carry-save form
  always_comb begin
    logic [27:0] constant;
    constant = 28'h4000001;
    leading_residual_sum = constant ^ start_multiple_high ^ start_multiple_low;
    leading_residual_carry = {((constant[26:0] & start_multiple_high[26:0])
                             | (constant[26:0] & start_multiple_low[26:0])
                             | (start_multiple_high[26:0] & start_multiple_low[26:0])),
                              start_multiple_low_negative};
  end

  // Take the third digit with a full step
  fp32_recip_step u_setup_step (
      .residual_sum              (leading_residual_sum),
      .residual_carry            (leading_residual_carry),
      .divisor                   ({1'b1, divisor_fraction}),
      .negated_threshold_plus_2  (start_negated_threshold[0]),
      .negated_threshold_plus_1  (start_negated_threshold[1]),
      .negated_threshold_zero    (start_negated_threshold[2]),
      .negated_threshold_minus_1 (start_negated_threshold[3]),
      .given_positive_digit      (2'b00),
      .given_negative_digit      (2'b00),
      .next_residual_sum         (setup_residual_sum),
      .next_residual_carry       (setup_residual_carry),
      .positive_digit            (setup_positive_digit),
      .negative_digit            (setup_negative_digit)
  );

  // Register the setup result and the operand
  clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (setup_phase),
      .test_enable (scan_en),
      .gated_clk   (setup_gated_clk)
  );

  always_ff @(posedge setup_gated_clk) begin
    first_residual_sum <= setup_residual_sum;
    first_residual_carry <= setup_residual_carry;
    first_positive_digits <= {start_leading_digits, setup_positive_digit};
    first_negative_digit <= setup_negative_digit;
    operand_sign <= setup_divisor[31];
    operand_exponent <= start_exponent;
    operand_exact <= divisor_exact;
    operand_class <= start_class;
    operand_fraction <= divisor_fraction;
  end

  // Run two steps a cycle for five cycles, the first from the setup register.
  // Residuals are carry-save, with four integer bits and 24 fraction bits.
  // Each copy of the first-cycle select drives one slice of the operand mux.
  always_comb begin
    step_residual_sum[13:0] = first_select[0] ? first_residual_sum[13:0] : residual_sum[13:0];
    step_residual_sum[27:14] = first_select[1] ? first_residual_sum[27:14] : residual_sum[27:14];
    step_residual_carry[13:0] = first_select[2] ? first_residual_carry[13:0] : residual_carry[13:0];
    step_residual_carry[27:14] = first_select[3] ? first_residual_carry[27:14] : residual_carry[27:14];
    held_positive_digits = first_select[4] ? {16'd0, first_positive_digits} : positive_digits[21:0];
    held_negative_digits = first_select[5] ? {20'd0, first_negative_digit} : negative_digits[21:0];
  end

  fp32_recip_step u_first_step (
      .residual_sum              (step_residual_sum),
      .residual_carry            (step_residual_carry),
      .divisor                   ({1'b1, operand_fraction}),
      .negated_threshold_plus_2  (negated_threshold[0]),
      .negated_threshold_plus_1  (negated_threshold[1]),
      .negated_threshold_zero    (negated_threshold[2]),
      .negated_threshold_minus_1 (negated_threshold[3]),
      .given_positive_digit      (2'b00),
      .given_negative_digit      (2'b00),
      .next_residual_sum         (middle_residual_sum),
      .next_residual_carry       (middle_residual_carry),
      .positive_digit            (first_step_positive),
      .negative_digit            (first_step_negative)
  );

  // Select the second digit for each possible first digit while the first is
  // decoded. Only the top residual bits of each candidate are used, and the rest
  // is removed in synthesis.
  for (genvar candidate = 0; candidate < 5; candidate++) begin : candidates
    localparam logic [1:0] POSITIVE = (candidate == 0) ? 2'b10 : (candidate == 1) ? 2'b01 : 2'b00;
    localparam logic [1:0] NEGATIVE = (candidate == 4) ? 2'b10 : (candidate == 3) ? 2'b01 : 2'b00;

    logic [27:0] residual_sum;
    logic [27:0] residual_carry;
    logic [1:0]  unused_positive;
    logic [1:0]  unused_negative;
    logic [27:0] unused_sum;
    logic [27:0] unused_carry;
    logic [1:0]  positive_digit;
    logic [1:0]  negative_digit;

    fp32_recip_step #(
        .SELECT (1'b0)
    ) u_candidate_step (
        .residual_sum              (step_residual_sum),
        .residual_carry            (step_residual_carry),
        .divisor                   ({1'b1, operand_fraction}),
        .negated_threshold_plus_2  (negated_threshold[0]),
        .negated_threshold_plus_1  (negated_threshold[1]),
        .negated_threshold_zero    (negated_threshold[2]),
        .negated_threshold_minus_1 (negated_threshold[3]),
        .given_positive_digit      (POSITIVE),
        .given_negative_digit      (NEGATIVE),
        .next_residual_sum         (residual_sum),
        .next_residual_carry       (residual_carry),
        .positive_digit            (unused_positive),
        .negative_digit            (unused_negative)
    );

    fp32_recip_step u_candidate_select (
        .residual_sum              (residual_sum),
        .residual_carry            (residual_carry),
        .divisor                   ({1'b1, operand_fraction}),
        .negated_threshold_plus_2  (negated_threshold[0]),
        .negated_threshold_plus_1  (negated_threshold[1]),
        .negated_threshold_zero    (negated_threshold[2]),
        .negated_threshold_minus_1 (negated_threshold[3]),
        .given_positive_digit      (2'b00),
        .given_negative_digit      (2'b00),
        .next_residual_sum         (unused_sum),
        .next_residual_carry       (unused_carry),
        .positive_digit            (positive_digit),
        .negative_digit            (negative_digit)
    );
  end

  // Pick the candidate that matches the first digit
  always_comb begin
    case ({first_step_positive, first_step_negative})
      4'b1000: {second_selected_positive, second_selected_negative} = {candidates[0].positive_digit, candidates[0].negative_digit};
      4'b0100: {second_selected_positive, second_selected_negative} = {candidates[1].positive_digit, candidates[1].negative_digit};
      4'b0001: {second_selected_positive, second_selected_negative} = {candidates[3].positive_digit, candidates[3].negative_digit};
      4'b0010: {second_selected_positive, second_selected_negative} = {candidates[4].positive_digit, candidates[4].negative_digit};
      default: {second_selected_positive, second_selected_negative} = {candidates[2].positive_digit, candidates[2].negative_digit};
    endcase
  end

  fp32_recip_step #(
      .SELECT (1'b0)
  ) u_second_step (
      .residual_sum              (middle_residual_sum),
      .residual_carry            (middle_residual_carry),
      .divisor                   ({1'b1, operand_fraction}),
      .negated_threshold_plus_2  (negated_threshold[0]),
      .negated_threshold_plus_1  (negated_threshold[1]),
      .negated_threshold_zero    (negated_threshold[2]),
      .negated_threshold_minus_1 (negated_threshold[3]),
      .given_positive_digit      (second_selected_positive),
      .given_negative_digit      (second_selected_negative),
      .next_residual_sum         (next_residual_sum),
      .next_residual_carry       (next_residual_carry),
      .positive_digit            (second_step_positive),
      .negative_digit            (second_step_negative)
  );

  // Count the setup and iteration cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_phase <= 1'b0;
      iterate_phase <= 5'b00000;
      rounding <= 1'b0;
    end else begin
      setup_phase <= start;
      iterate_phase <= {iterate_phase[3:0], setup_phase};
      rounding <= iterate_phase[4];
    end
  end

  // Copy the first-cycle select so that no copy drives more than 28 mux bits.
  // Each copy is a separate kept process, because synthesis merges identical flops otherwise.
  // The copies hold no reset, because the gated iteration registers ignore them in reset.
  for (genvar copy = 0; copy < 6; copy++) begin : first_select_copies
    (* keep *)
    always_ff @(posedge clk) begin
      first_select[copy] <= setup_phase;
    end
  end

  // The next operation may take the divisor register from the fourth iteration on,
  // and may set up during the last one
  assign ready = ~setup_phase & (iterate_phase[2:0] == 3'b000);
  assign releasing = iterate_phase[3];
  assign finishing = iterate_phase[4];

  clock_gate u_iteration_gate (
      .clk         (clk),
      .enable      (iterate_phase != 5'b00000),
      .test_enable (scan_en),
      .gated_clk   (iteration_gated_clk)
  );

  always_ff @(posedge iteration_gated_clk) begin
    residual_sum <= next_residual_sum;
    residual_carry <= next_residual_carry;
    positive_digits <= {held_positive_digits, first_step_positive, second_step_positive};
    negative_digits <= {held_negative_digits, first_step_negative, second_step_negative};
  end

  // Copy the result fields before the next setup overwrites the operand
  clock_gate u_round_gate (
      .clk         (clk),
      .enable      (finishing),
      .test_enable (scan_en),
      .gated_clk   (round_gated_clk)
  );

  always_ff @(posedge round_gated_clk) begin
    round_sign <= operand_sign;
    round_exponent <= operand_exponent;
    round_exact <= operand_exact;
    round_class <= operand_class;
  end

  // Subtract the negative digits, and one more unit when the final remainder
  // is negative, to get the quotient truncated exactly
  assign remainder = residual_sum + residual_carry;
  assign truncated = positive_digits + ~negative_digits + {25'd0, ~remainder[27]};

  // Round to nearest even. For a significand m in (1, 2), 1/m is never halfway
  // between two 24-bit values (that would need m * odd = 2^k), so the round bit
  // alone decides, and the increment can never carry out.
  assign rounded_fraction = truncated[23:1] + {22'd0, truncated[0]};

  // Pack the result
  always_comb begin
    case (round_class)
      CLASS_NAN: packed_quotient = 32'h7FC00000;
      CLASS_INFINITY: packed_quotient = {round_sign, 8'hFF, 23'd0};
      CLASS_ZERO: packed_quotient = {round_sign, 31'd0};
      default: begin
        if (round_exact) begin
          packed_quotient = {round_sign, round_exponent, 23'd0};
        end else begin
          packed_quotient = {round_sign, round_exponent, rounded_fraction};
        end
      end
    endcase
  end

  clock_gate u_quotient_gate (
      .clk         (clk),
      .enable      (rounding),
      .test_enable (scan_en),
      .gated_clk   (quotient_gated_clk)
  );

  always_ff @(posedge quotient_gated_clk) begin
    quotient <= packed_quotient;
  end

endmodule
