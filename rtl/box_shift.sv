// Box operand shift

module box_shift (
    input  logic [23:0] significand,
    input  logic [4:0]  shift,
    output logic [26:0] shifted
);

  logic [26:0] window;
  logic [23:0] below;
  logic        sticky;

  // Keep guard and round bits, and fold the rest into the sticky bit
  assign window = {significand, 3'd0} >> shift;

  // Find the sticky bit from the shift alone, in parallel with the shifter
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      below[i] = (i + 4 <= 32'(shift));
    end
  end

  assign sticky = |(significand & below);
  assign shifted = {window[26:1], window[0] | sticky};

endmodule
