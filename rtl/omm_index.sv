// Subtriangle index

module omm_index (
    input  logic [3:0] column,
    input  logic [3:0] row,
    input  logic       beyond_diagonal,
    input  logic [2:0] level,
    output logic [7:0] index
);

  logic [3:0] last;
  logic [4:0] diagonal;
  logic       outside;
  logic       on_edge;
  logic [3:0] row_clamped;
  logic       inverted;
  logic [7:0] square;
  logic [7:0] row_double;
  logic [7:0] row_start;

  // fold cells past the diagonal back onto it
  assign last = 4'b1111 >> (3'd4 - level);
  assign diagonal = {1'b0, column} + {1'b0, row};
  assign outside = diagonal > {1'b0, last};
  assign on_edge = diagonal == {1'b0, last};
  assign row_clamped = outside ? (last ^ column) : row;
  assign inverted = beyond_diagonal && !outside && !on_edge;

  // square the row
  always_comb begin
    case (row_clamped)
      4'd0:    square = 8'd0;
      4'd1:    square = 8'd1;
      4'd2:    square = 8'd4;
      4'd3:    square = 8'd9;
      4'd4:    square = 8'd16;
      4'd5:    square = 8'd25;
      4'd6:    square = 8'd36;
      4'd7:    square = 8'd49;
      4'd8:    square = 8'd64;
      4'd9:    square = 8'd81;
      4'd10:   square = 8'd100;
      4'd11:   square = 8'd121;
      4'd12:   square = 8'd144;
      4'd13:   square = 8'd169;
      4'd14:   square = 8'd196;
      default: square = 8'd225;
    endcase
  end

  // Add the row start j * (2N - j) and two entries a column. The row start is
  // below 256, so eight bits of the difference are enough.
  assign row_double = {4'd0, row_clamped} << (level + 3'd1);
  assign row_start = row_double - square;
  assign index = row_start + {3'd0, column, inverted};

endmodule
