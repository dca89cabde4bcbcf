// Replicated control register

module tri_select #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              next,
    output logic [COPIES-1:0] select
);

  // Each copy drives one slice of a wide multiplexer. The copies are kept
  // apart in synthesis, so that none drives more than the fanout limit.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        select[copy] <= 1'b0;
      end else begin
        select[copy] <= next;
      end
    end
  end

endmodule
