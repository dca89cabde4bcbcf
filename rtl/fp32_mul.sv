// Pipelined FP32 multiplier

module fp32_mul #(
    parameter int STAGES = 2
) (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

  logic [109:0] partial;
  logic [109:0] stage1_partial;
  logic [31:0]  rounded;

  // form the carry-save product
  fp32_mul_operands u_operands (
      .a(a),
      .b(b),
      .partial(partial)
  );

  always_ff @(posedge clk) begin
    stage1_partial <= partial;
  end

  // add and round in one stage, or in two for STAGES = 3
  if (STAGES == 2) begin : g_two_stages

    fp32_mul_round u_round (
        .partial(stage1_partial),
        .result(rounded)
    );

  end else begin : g_three_stages

    logic [47:0] sum;
    logic [47:0] carry;
    logic        sign;
    logic [9:0]  exponent;
    logic        zero;
    logic        infinite;
    logic        nan;
    logic [47:0] stage2_product;
    logic        stage2_sign;
    logic [9:0]  stage2_exponent;
    logic        stage2_zero;
    logic        stage2_infinite;
    logic        stage2_nan;

    // add the carry-save rows
    assign {sum, carry, sign, exponent, zero, infinite, nan} = stage1_partial;

    always_ff @(posedge clk) begin
      stage2_product <= sum + carry;
      stage2_sign <= sign;
      stage2_exponent <= exponent;
      stage2_zero <= zero;
      stage2_infinite <= infinite;
      stage2_nan <= nan;
    end

    fp32_product_round u_round (
        .product(stage2_product),
        .sign(stage2_sign),
        .exponent(stage2_exponent),
        .zero(stage2_zero),
        .infinite(stage2_infinite),
        .nan(stage2_nan),
        .result(rounded)
    );

  end

  always_ff @(posedge clk) begin
    product <= rounded;
  end

  // only two and three stages are built
  initial begin
    assert (STAGES == 2 || STAGES == 3);
  end

endmodule
