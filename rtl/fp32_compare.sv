// FP32 ordered comparison

module fp32_compare (
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        less,
    output logic        equal,
    output logic        greater
);

  logic a_nan;
  logic b_nan;
  logic both_zero;
  logic magnitude_less;
  logic magnitude_equal;

  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);
  assign magnitude_less = a[30:0] < b[30:0];
  assign magnitude_equal = a[30:0] == b[30:0];

  // NaN is unordered, and the two zeros are equal
  always_comb begin
    less = 1'b0;
    equal = 1'b0;
    greater = 1'b0;
    if (!a_nan && !b_nan) begin
      if (both_zero) begin
        equal = 1'b1;
      end else if (a[31] != b[31]) begin
        less = a[31];
        greater = b[31];
      end else begin
        equal = magnitude_equal;
        less = !magnitude_equal && (magnitude_less ^ a[31]);
        greater = !magnitude_equal && !(magnitude_less ^ a[31]);
      end
    end
  end

endmodule
