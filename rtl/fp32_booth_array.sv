// Booth partial products and carry-save tree

module fp32_booth_array (
    input  logic [23:0] multiplicand_low,
    input  logic [23:0] multiplicand_middle,
    input  logic [23:0] multiplicand_high,
    input  logic [12:0] negative_right,
    input  logic [12:0] negative_middle,
    input  logic [12:0] negative_left,
    input  logic [12:0] single_right,
    input  logic [12:0] single_middle,
    input  logic [12:0] single_left,
    input  logic [12:0] double_right,
    input  logic [12:0] double_middle,
    input  logic [12:0] double_left,
    output logic [47:0] sum,
    output logic [47:0] carry
);

  // Every row is offset by 2^25 to avoid sign extension. This constant removes
  // the offsets modulo 2^48.
  function automatic logic [47:0] offset_correction();
    logic [47:0] total;
    total = 48'd0;
    for (int i = 0; i < 12; i++) begin
      total = total + (48'd1 << (25 + 2 * i));
    end
    return ~total + 48'd1;
  endfunction

  localparam logic [47:0] CORRECTION = offset_correction();

  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
    logic [47:0] partial_sum;
    logic [47:0] partial_carry;
    partial_sum = first ^ second ^ third;
    partial_carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {partial_carry, partial_sum};
  endfunction

  logic [25:0] row_bits [13];
  logic [47:0] rows [14];
  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];

  // form partial product rows
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic [24:0] operand;
      operand = (i < 5) ? {1'b0, multiplicand_low} : (i < 9) ? {1'b0, multiplicand_middle} : {1'b0, multiplicand_high};
      for (int j = 0; j < 25; j++) begin
        logic shifted;
        shifted = (j == 0) ? 1'b0 : operand[j-1];
        if (j < 9) begin
          row_bits[i][j] = ((single_right[i] & operand[j]) | (double_right[i] & shifted)) ^ negative_right[i];
        end else if (j < 17) begin
          row_bits[i][j] = ((single_middle[i] & operand[j]) | (double_middle[i] & shifted)) ^ negative_middle[i];
        end else begin
          row_bits[i][j] = ((single_left[i] & operand[j]) | (double_left[i] & shifted)) ^ negative_left[i];
        end
      end
      row_bits[i][25] = ~negative_left[i];
    end
  end

  // place rows and carry-in bits
  always_comb begin
    rows[0] = {22'd0, row_bits[0]};
    for (int i = 1; i < 13; i++) begin
      rows[i] = ({22'd0, row_bits[i]} << (2 * i)) | ({47'd0, negative_right[i-1]} << (2 * i - 2));
    end
    rows[13] = CORRECTION;
  end

  // reduce fourteen rows to two
  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
    level1[8] = rows[12];
    level1[9] = rows[13];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
    level2[6] = level1[9];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {carry, sum} = compress(level5[0], level5[1], level5[2]);
  end

endmodule
