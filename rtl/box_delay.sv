// Node field delay line

module box_delay #(
    parameter int WIDTH = 8,
    parameter int START = 0,
    parameter int DELAY = 8,
    parameter int INTERVAL = 4,
    parameter int PULSES = 16
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [PULSES-1:0] pulse,
    input  logic [WIDTH-1:0]  data_in,
    output logic [WIDTH-1:0]  data_out
);

  // The input holds for INTERVAL cycles after cycle START of the job, so every
  // hop is loaded at most INTERVAL cycles after the one before it.
  localparam int HOPS = (DELAY - START + INTERVAL - 1) / INTERVAL;

  logic [HOPS:0][WIDTH-1:0] hop;

  assign hop[0] = data_in;

  for (genvar index = 1; index <= HOPS; index++) begin : hops
    localparam int OFFSET = (index == HOPS) ? DELAY : START + index * INTERVAL;

    logic hop_clock;

    clock_gate hop_gate (
        .clk(clk),
        .enable(pulse[OFFSET]),
        .test_enable(scan_en),
        .gated_clk(hop_clock)
    );

    always_ff @(posedge hop_clock) begin
      hop[index] <= hop[index - 1];
    end
  end

  assign data_out = hop[HOPS];

endmodule
