// Box sum leading zeros

module box_leading_zeros (
    input  logic [27:0] sum,
    output logic [4:0]  count
);

  // Count 28 for a zero sum
  always_comb begin
    count = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        count = 5'(27 - i);
      end
    end
  end

endmodule
