// Clock-gated holding register

module tri_hold #(
    parameter int WIDTH = 32,
    parameter bit KEEP = 1'b0
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // A kept copy drives a share of a wide load. Synthesis must not merge it
  // with its twins, or the register fanout limit is exceeded.
  if (KEEP) begin : g_kept
    (* keep *)
    always_ff @(posedge gated_clk) begin
      value <= data;
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      value <= data;
    end
  end

endmodule
