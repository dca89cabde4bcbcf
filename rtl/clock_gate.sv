// Clock gate wrapper

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  logic enable_latched;

  // Latch the enable while the clock is low, so the gated clock never glitches.
  // Synthesis replaces this module with the kit's integrated clock gate.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
