// Subtriangle column, row and half

module omm_position (
    input  logic [31:0] u,
    input  logic [31:0] v,
    input  logic [2:0]  level,
    output logic [3:0]  column,
    output logic [3:0]  row,
    output logic        beyond_diagonal
);

  logic [15:0] u_fixed;
  logic [15:0] v_fixed;
  logic [2:0]  drop;
  logic [15:0] u_fraction;
  logic [15:0] v_fraction;

  omm_to_fixed u_u_fixed (
      .value (u),
      .fixed (u_fixed)
  );

  omm_to_fixed u_v_fixed (
      .value (v),
      .fixed (v_fixed)
  );

  // take the top level bits
  assign drop = 3'd4 - level;
  assign column = u_fixed[15:12] >> drop;
  assign row = v_fixed[15:12] >> drop;

  // test whether the fractions sum to one or more
  assign u_fraction = u_fixed << level;
  assign v_fraction = v_fixed << level;
  assign beyond_diagonal = u_fraction > ~v_fraction;

endmodule
