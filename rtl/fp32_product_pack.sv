// FP32 product, exponent and special cases

module fp32_product_pack (
    input  logic [22:0] fraction,
    input  logic        fraction_carry,
    input  logic        high,
    input  logic        sign,
    input  logic [9:0]  exponent,
    input  logic        zero,
    input  logic        infinite,
    input  logic        nan,
    output logic [31:0] result
);

  logic [10:0] base;
  logic [2:0][31:0] candidate;

  // apply the special cases, overflow and flush to zero
  function automatic logic [31:0] packed_value(input logic [10:0] biased);
    if (nan) begin
      return 32'h7FC00000;
    end else if (infinite) begin
      return {sign, 8'hFF, 23'd0};
    end else if (zero) begin
      return {sign, 31'd0};
    end else if (biased[10] || biased == 11'd0) begin
      return {sign, 31'd0};
    end else if (biased >= 11'd255) begin
      return {sign, 8'hFF, 23'd0};
    end else begin
      return {sign, biased[7:0], fraction};
    end
  endfunction

  // The exponent is ea + eb, so remove one bias. Pack every sum of the
  // leading bit and the rounding carry at once, and let the late carry pick.
  assign base = {1'b0, exponent} - 11'd127;

  for (genvar step = 0; step < 3; step++) begin : g_step
    assign candidate[step] = packed_value(base + 11'(step));
  end

  assign result = candidate[{1'b0, high} + {1'b0, fraction_carry}];

endmodule
