// Box node term unit

module box_setup (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        start,
    input  logic [31:0] node_origin,
    input  logic [31:0] ray_origin,
    input  logic [31:0] reciprocal,

    output logic        done,
    output logic [31:0] entry_term,
    output logic [31:0] exit_term
);

  localparam logic signed [10:0] ZERO_EXPONENT = -11'sd512;

  // Operand classes
  localparam logic [1:0] FINITE   = 2'd0;
  localparam logic [1:0] ZERO     = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN      = 2'd3;

  logic [4:0] valid;

  // Track the five register stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[3:0], start};
    end
  end

  assign done = valid[4];

  logic [4:0] stage_clock;

  for (genvar stage = 0; stage < 5; stage++) begin : gates
    clock_gate stage_gate (
        .clk(clk),
        .enable(stage == 0 ? start : valid[stage - 1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // ---------------------------------------------------------------
  // Stage 1: classify, align node origin and minus ray origin

  logic [1:0]         p_class;
  logic [1:0]         o_class;
  logic signed [10:0] p_exponent;
  logic signed [10:0] o_exponent;
  logic [23:0]        p_significand;
  logic [23:0]        o_significand;
  logic               difference_nan;
  logic               difference_infinite;
  logic               difference_infinite_sign;

  assign p_class = (node_origin[30:23] == 8'd0) ? ZERO : (node_origin[30:23] == 8'hFF) ? ((node_origin[22:0] == '0) ? INFINITE : NAN) : FINITE;
  assign o_class = (ray_origin[30:23] == 8'd0) ? ZERO : (ray_origin[30:23] == 8'hFF) ? ((ray_origin[22:0] == '0) ? INFINITE : NAN) : FINITE;
  assign p_exponent = (p_class == ZERO) ? ZERO_EXPONENT : 11'(signed'({3'd0, node_origin[30:23]}) - 11'sd127);
  assign o_exponent = (o_class == ZERO) ? ZERO_EXPONENT : 11'(signed'({3'd0, ray_origin[30:23]}) - 11'sd127);
  assign p_significand = (p_class == ZERO) ? 24'd0 : {1'b1, node_origin[22:0]};
  assign o_significand = (o_class == ZERO) ? 24'd0 : {1'b1, ray_origin[22:0]};

  // Apply the IEEE rules for NaN and infinite operands
  assign difference_nan = (p_class == NAN) | (o_class == NAN) | ((p_class == INFINITE) & (o_class == INFINITE) & (node_origin[31] == ray_origin[31]));
  assign difference_infinite = ((p_class == INFINITE) | (o_class == INFINITE)) & !difference_nan;
  assign difference_infinite_sign = (p_class == INFINITE) ? node_origin[31] : !ray_origin[31];

  logic               align_subtract;
  logic               align_sign;
  logic signed [10:0] align_exponent;
  logic [23:0]        align_large;
  logic [26:0]        align_small;

  box_align difference_align (
      .a_sign(node_origin[31]),
      .a_exponent(p_exponent),
      .a_significand(p_significand),
      .b_sign(!ray_origin[31]),
      .b_exponent(o_exponent),
      .b_significand(o_significand),
      .subtract(align_subtract),
      .sign(align_sign),
      .exponent(align_exponent),
      .larger(align_large),
      .smaller(align_small)
  );

  logic               s1_subtract;
  logic               s1_sign;
  logic signed [10:0] s1_exponent;
  logic [23:0]        s1_large;
  logic [26:0]        s1_small;
  logic               s1_nan;
  logic               s1_infinite;
  logic [31:0]        s1_reciprocal;

  always_ff @(posedge stage_clock[0]) begin
    s1_subtract <= align_subtract;
    s1_sign <= difference_infinite ? difference_infinite_sign : align_sign;
    s1_exponent <= align_exponent;
    s1_large <= align_large;
    s1_small <= align_small;
    s1_nan <= difference_nan;
    s1_infinite <= difference_infinite;
    s1_reciprocal <= reciprocal;
  end

  // ---------------------------------------------------------------
  // Stage 2: difference and its leading zeros

  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  box_sum difference_sum (
      .subtract(s1_subtract),
      .larger(s1_large),
      .smaller(s1_small),
      .sum(sum),
      .leading_zeros(leading_zeros)
  );

  logic [27:0]        s2_sum;
  logic [4:0]         s2_leading_zeros;
  logic               s2_sign;
  logic signed [10:0] s2_exponent;
  logic               s2_nan;
  logic               s2_infinite;
  logic [31:0]        s2_reciprocal;

  always_ff @(posedge stage_clock[1]) begin
    s2_sum <= sum;
    s2_leading_zeros <= leading_zeros;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_reciprocal <= s1_reciprocal;
  end

  // ---------------------------------------------------------------
  // Stage 3: truncate the difference and bracket its magnitude

  logic [27:0]        normalized;
  logic signed [10:0] difference_exponent;
  logic               difference_zero;
  logic               difference_inexact;
  logic               difference_tiny;
  logic               difference_huge;
  logic               difference_top;

  assign normalized = s2_sum << s2_leading_zeros;
  assign difference_exponent = 11'(s2_exponent + 11'sd1 - signed'({6'd0, s2_leading_zeros}));
  assign difference_zero = (s2_leading_zeros == 5'd28);
  assign difference_inexact = |normalized[3:0];
  assign difference_tiny = !difference_zero & (difference_exponent < -11'sd126);
  assign difference_huge = !difference_zero & (difference_exponent > 11'sd127);
  assign difference_top = !difference_zero & (difference_exponent == 11'sd127) & (normalized[27:4] == 24'hFFFFFF) & difference_inexact;

  // The low bound is the truncated magnitude, the high bound one unit more when inexact.
  // Below the normal range the bounds are zero and the smallest normal,
  // above it the largest finite value and infinity.
  logic [23:0]        bound_significand;
  logic signed [10:0] bound_exponent;
  logic               bound_increment;
  logic [1:0]         low_class;
  logic [1:0]         high_class;

  always_comb begin
    bound_significand = normalized[27:4];
    bound_exponent = difference_exponent;
    bound_increment = difference_inexact;
    low_class = FINITE;
    high_class = FINITE;
    if (difference_tiny) begin
      bound_significand = 24'h800000;
      bound_exponent = -11'sd126;
      bound_increment = 1'b0;
      low_class = ZERO;
    end
    if (difference_top) begin
      high_class = INFINITE;
    end
    if (difference_huge) begin
      bound_significand = 24'hFFFFFF;
      bound_exponent = 11'sd127;
      bound_increment = 1'b0;
      high_class = INFINITE;
    end
    if (difference_zero) begin
      low_class = ZERO;
      high_class = ZERO;
    end
    if (s2_infinite) begin
      low_class = INFINITE;
      high_class = INFINITE;
    end
    if (s2_nan) begin
      low_class = NAN;
      high_class = NAN;
    end
  end

  logic [23:0]        s3_significand;
  logic signed [10:0] s3_exponent;
  logic               s3_increment;
  logic [1:0]         s3_low_class;
  logic [1:0]         s3_high_class;
  logic               s3_sign;
  logic [31:0]        s3_reciprocal;

  always_ff @(posedge stage_clock[2]) begin
    s3_significand <= bound_significand;
    s3_exponent <= bound_exponent;
    s3_increment <= bound_increment;
    s3_low_class <= low_class;
    s3_high_class <= high_class;
    s3_sign <= s2_sign;
    s3_reciprocal <= s2_reciprocal;
  end

  // ---------------------------------------------------------------
  // Stage 4: partial products of the bound and the reciprocal

  logic [1:0]         r_class;
  logic [23:0]        r_significand;
  logic signed [10:0] r_exponent;

  assign r_class = (s3_reciprocal[30:23] == 8'd0) ? ZERO : (s3_reciprocal[30:23] == 8'hFF) ? ((s3_reciprocal[22:0] == '0) ? INFINITE : NAN) : FINITE;
  assign r_significand = {1'b1, s3_reciprocal[22:0]};
  assign r_exponent = 11'(signed'({3'd0, s3_reciprocal[30:23]}) - 11'sd127);

  // Combine classes; zero times infinity is NaN
  function automatic logic [1:0] product_class(input logic [1:0] a, input logic [1:0] b);
    if ((a == NAN) | (b == NAN)) begin
      return NAN;
    end
    if (((a == INFINITE) & (b == ZERO)) | ((a == ZERO) & (b == INFINITE))) begin
      return NAN;
    end
    if ((a == INFINITE) | (b == INFINITE)) begin
      return INFINITE;
    end
    if ((a == ZERO) | (b == ZERO)) begin
      return ZERO;
    end
    return FINITE;
  endfunction

  logic [35:0]        s4_product_low;
  logic [35:0]        s4_product_high;
  logic [23:0]        s4_addend;
  logic signed [10:0] s4_exponent;
  logic [1:0]         s4_low_class;
  logic [1:0]         s4_high_class;
  logic               s4_sign;

  always_ff @(posedge stage_clock[3]) begin
    s4_product_low <= s3_significand[11:0] * r_significand;
    s4_product_high <= s3_significand[23:12] * r_significand;
    s4_addend <= s3_increment ? r_significand : 24'd0;
    s4_exponent <= 11'(s3_exponent + r_exponent);
    s4_low_class <= product_class(s3_low_class, r_class);
    s4_high_class <= product_class(s3_high_class, r_class);
    s4_sign <= s3_sign ^ s3_reciprocal[31];
  end

  // ---------------------------------------------------------------
  // Stage 5: products of the low and the high bound

  logic [47:0] product_base;

  assign product_base = {s4_product_high, 12'd0} + {12'd0, s4_product_low};

  logic [47:0]        s5_low;
  logic [47:0]        s5_high;
  logic signed [10:0] s5_exponent;
  logic [1:0]         s5_low_class;
  logic [1:0]         s5_high_class;
  logic               s5_sign;

  // The high bound is one unit of the difference above the low bound, so its product adds the reciprocal once.
  always_ff @(posedge stage_clock[4]) begin
    s5_low <= product_base;
    s5_high <= {s4_product_high, 12'd0} + {12'd0, s4_product_low} + {24'd0, s4_addend};
    s5_exponent <= s4_exponent;
    s5_low_class <= s4_low_class;
    s5_high_class <= s4_high_class;
    s5_sign <= s4_sign;
  end

  // ---------------------------------------------------------------
  // Final step: round the low bound down and the high bound up

  logic [23:0]        low_significand;
  logic               low_top;
  logic signed [10:0] low_exponent;
  logic [31:0]        low_magnitude;

  assign low_top = s5_low[47];
  assign low_significand = low_top ? s5_low[47:24] : s5_low[46:23];
  assign low_exponent = 11'(s5_exponent + signed'({10'd0, low_top}));

  always_comb begin
    low_magnitude = {1'b0, 8'(low_exponent + 11'sd127), low_significand[22:0]};
    if (low_exponent > 11'sd127) begin
      low_magnitude = 32'h7F7FFFFF;
    end
    if (low_exponent < -11'sd126) begin
      low_magnitude = 32'h00000000;
    end
    if (s5_low_class == ZERO) begin
      low_magnitude = 32'h00000000;
    end
    if (s5_low_class == INFINITE) begin
      low_magnitude = 32'h7F800000;
    end
  end

  logic               high_top;
  logic [23:0]        high_truncated;
  logic               high_inexact;
  logic [24:0]        high_rounded;
  logic [23:0]        high_significand;
  logic signed [10:0] high_exponent;
  logic [31:0]        high_magnitude;

  assign high_top = s5_high[47];
  assign high_truncated = high_top ? s5_high[47:24] : s5_high[46:23];
  assign high_inexact = high_top ? (|s5_high[23:0]) : (|s5_high[22:0]);
  assign high_rounded = {1'b0, high_truncated} + {24'd0, high_inexact};
  assign high_significand = high_rounded[24] ? 24'h800000 : high_rounded[23:0];
  assign high_exponent = 11'(s5_exponent + signed'({10'd0, high_top}) + signed'({10'd0, high_rounded[24]}));

  always_comb begin
    high_magnitude = {1'b0, 8'(high_exponent + 11'sd127), high_significand[22:0]};
    if (high_exponent > 11'sd127) begin
      high_magnitude = 32'h7F800000;
    end
    if (high_exponent < -11'sd126) begin
      high_magnitude = 32'h00800000;
    end
    if (s5_high_class == ZERO) begin
      high_magnitude = 32'h00000000;
    end
    if (s5_high_class == INFINITE) begin
      high_magnitude = 32'h7F800000;
    end
  end

  // Entry is the lower and exit the upper bound of the signed product
  always_comb begin
    entry_term = s5_sign ? {1'b1, high_magnitude[30:0]} : low_magnitude;
    exit_term = s5_sign ? {1'b1, low_magnitude[30:0]} : high_magnitude;
    if (s5_sign ? (s5_high_class == NAN) : (s5_low_class == NAN)) begin
      entry_term = 32'h7FC00000;
    end
    if (s5_sign ? (s5_low_class == NAN) : (s5_high_class == NAN)) begin
      exit_term = 32'h7FC00000;
    end
  end

endmodule
