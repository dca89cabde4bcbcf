// Leading-zero count

module fp32_leading_zeros #(
    parameter int WIDTH = 28,
    parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
    input  logic [WIDTH-1:0]       value,
    output logic [COUNT_WIDTH-1:0] count
);

  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = 8 * GROUPS;

  logic [PADDED-1:0]       padded;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0][2:0]  group_count;

  // pad below the last bit, so the count saturates at WIDTH
  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // count within each byte, the most significant byte first
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] byte_value;
      byte_value = padded[PADDED-1-8*group -: 8];
      group_any[group] = (byte_value != 8'd0);
      group_count[group] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (byte_value[i]) begin
          group_count[group] = 3'(7 - i);
        end
      end
    end
  end

  // pick the first byte with a one
  always_comb begin
    count = COUNT_WIDTH'(WIDTH);
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        count = COUNT_WIDTH'(8 * group) + COUNT_WIDTH'(group_count[group]);
      end
    end
  end

endmodule
