// Replicated one-hot ring pointer

module tri_ring_select #(
    parameter int ENTRIES = 2,
    parameter int COPIES = 1
) (
    input  logic                           clk,
    input  logic                           rst,
    input  logic                           scan_en,
    input  logic                           advance,
    output logic [ENTRIES-1:0][COPIES-1:0] select
);

  logic gated_clk;

  clock_gate u_gate (
      .clk(clk),
      .enable(advance | rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // step every copy of the pointer together, starting at entry 0
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      (* keep *)
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          select[entry][copy] <= (entry == 0);
        end else begin
          select[entry][copy] <= select[(entry + ENTRIES - 1) % ENTRIES][copy];
        end
      end
    end
  end

endmodule
