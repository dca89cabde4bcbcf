// Box significand sum

module box_sum (
    input  logic        subtract,
    input  logic [23:0] larger,
    input  logic [26:0] smaller,
    output logic [27:0] sum
);

  logic [27:0] large_extended;

  // Add or subtract; the larger magnitude comes first, so the sum is never negative
  assign large_extended = {1'b0, larger, 3'd0};
  assign sum = subtract ? (large_extended - {1'b0, smaller}) : (large_extended + {1'b0, smaller});

endmodule
