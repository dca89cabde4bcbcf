// Radix-4 Booth recoder

module fp32_booth_encode (
    input  logic [23:0] multiplier,
    output logic [12:0] negative,
    output logic [12:0] single,
    output logic [12:0] double
);

  logic [26:0] padded;

  assign padded = {2'b00, multiplier, 1'b0};

  // recode overlapping bit triplets
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      negative[i] = padded[2*i+2];
      single[i] = padded[2*i+1] ^ padded[2*i];
      double[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
    end
  end

endmodule
