// Normalizing shift

module fp32_normalize #(
    parameter int WIDTH = 28,
    parameter int COUNT_WIDTH = $clog2(WIDTH + 1),
    parameter int SHIFT_COPIES = 3,
    parameter int EXPONENT_COPIES = 1
) (
    input  logic [WIDTH-1:0]                                           magnitude,
    input  logic [11:0]                                                exponent,
    input  logic [SHIFT_COPIES+EXPONENT_COPIES-1:0][COUNT_WIDTH-1:0]   leading_zeros,
    output logic [WIDTH-1:0]                                           normalized,
    output logic [EXPONENT_COPIES-1:0][11:0]                           normalized_exponent
);

  logic [COUNT_WIDTH:0][WIDTH-1:0] level;

  // Shift the leading one to the top, one power of two per level. Copy k of
  // the count steers slice k of the word.
  assign level[0] = magnitude;

  for (genvar k = 0; k < COUNT_WIDTH; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_move
        assign level[k+1][i] = leading_zeros[i * SHIFT_COPIES / WIDTH][k] ? level[k][i - (1 << k)] : level[k][i];
      end else begin : g_fill
        assign level[k+1][i] = leading_zeros[i * SHIFT_COPIES / WIDTH][k] ? 1'b0 : level[k][i];
      end
    end
  end

  assign normalized = level[COUNT_WIDTH];
  // Keep the adjusted exponent as a net of its own. Synthesis would
  // otherwise fold the count into the rounding and range logic, and one
  // count register would drive far more loads than the fanout limit.
  for (genvar copy = 0; copy < EXPONENT_COPIES; copy++) begin : g_exponent
    (* keep *)
    logic [11:0] adjusted;
    assign adjusted = exponent - 12'(leading_zeros[SHIFT_COPIES + copy]);
    assign normalized_exponent[copy] = adjusted;
  end

endmodule
