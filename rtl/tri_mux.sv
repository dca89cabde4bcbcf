// One-hot multiplexer with sliced selects

module tri_mux #(
    parameter int ENTRIES = 2,
    parameter int WIDTH = 32,
    parameter int COPIES = 2
) (
    input  logic [ENTRIES-1:0][WIDTH-1:0]  data,
    input  logic [ENTRIES-1:0][COPIES-1:0] select,
    output logic [WIDTH-1:0]               value
);

  // copy k of each select drives bit slice k of the output
  always_comb begin
    value = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        value[bit_index] = value[bit_index] | (data[entry][bit_index] & select[entry][bit_index * COPIES / WIDTH]);
      end
    end
  end

endmodule
