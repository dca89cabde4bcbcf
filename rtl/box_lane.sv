// Box lane

module box_lane (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    input  logic              start,
    input  logic [1:0]        child_index,
    input  logic              child_enabled,
    input  logic [47:0]       child,

    input  logic [2:0]        rcp_sign,
    input  logic [2:0][1:0]   rcp_class,
    input  logic [2:0][7:0]   rcp_exponent,
    input  logic [2:0][10:0]  rcp_down,
    input  logic [2:0][10:0]  rcp_up,
    input  logic [2:0]        rcp_up_carry,
    input  logic [2:0]        rcp_up_infinite,
    input  logic [2:0]        zero_direction,
    input  logic [2:0][7:0]   step_exponent,

    input  logic [2:0][31:0]  entry_term,
    input  logic [2:0][31:0]  exit_term,

    input  logic [19:0]       tmin_key,
    input  logic [19:0]       closest_key,
    input  logic              no_hit,

    output logic              done,
    output logic [1:0]        done_index,
    output logic              hit,
    output logic [19:0]       entry_key
);

  localparam logic signed [10:0] ZERO_EXPONENT = -11'sd512;

  // Operand classes
  localparam logic [1:0] FINITE   = 2'd0;
  localparam logic [1:0] ZERO     = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN      = 2'd3;

  // Slabs 0, 2 and 4 are the entries of x, y and z, slabs 1, 3 and 5 the exits.
  localparam int SLABS = 6;

  logic [4:0] valid;

  // Track the five register stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[3:0], start};
    end
  end

  logic [4:0] stage_clock;

  for (genvar stage = 0; stage < 5; stage++) begin : gates
    clock_gate stage_gate (
        .clk(clk),
        .enable(stage == 0 ? start : valid[stage - 1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // Child state carried along the stages
  logic [4:0][1:0] index_stage;
  logic [4:0]      enabled_stage;
  logic [4:0][2:0] zero_direction_stage;

  assign index_stage[0] = child_index;
  assign enabled_stage[0] = child_enabled;
  assign zero_direction_stage[0] = zero_direction;

  for (genvar stage = 1; stage < 5; stage++) begin : carry
    logic [1:0] index;
    logic       enabled;
    logic [2:0] zero_axes;

    always_ff @(posedge stage_clock[stage - 1]) begin
      index <= index_stage[stage - 1];
      enabled <= enabled_stage[stage - 1];
      zero_axes <= zero_direction_stage[stage - 1];
    end

    assign index_stage[stage] = index;
    assign enabled_stage[stage] = enabled;
    assign zero_direction_stage[stage] = zero_axes;
  end

  logic [SLABS-1:0][19:0] rounded;

  for (genvar slab = 0; slab < SLABS; slab++) begin : slabs

    localparam int AXIS = slab / 2;
    localparam bit EXIT = (slab % 2) == 1;

    // -------------------------------------------------------------
    // Stage 1: child term q * 2^e * r12 as an exact product

    logic               magnitude_up;
    logic [7:0]         plane;
    logic [2:0]         plane_zeros;
    logic [7:0]         plane_normalized;
    logic [11:0]        rcp_significand;
    logic [19:0]        product;
    logic [19:0]        product_normalized;
    logic signed [10:0] product_exponent;
    logic [1:0]         term_class;

    // The entry uses rd12(r) and the exit ru12(r); the plane with the larger magnitude of r goes with the high plane.
    assign magnitude_up = EXIT ? !rcp_sign[AXIS] : rcp_sign[AXIS];
    assign plane = magnitude_up ? child[24 + 8 * AXIS +: 8] : child[8 * AXIS +: 8];
    assign rcp_significand = {1'b1, magnitude_up ? rcp_up[AXIS] : rcp_down[AXIS]};

    always_comb begin
      plane_zeros = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (plane[i]) begin
          plane_zeros = 3'(7 - i);
        end
      end
    end

    assign plane_normalized = plane << plane_zeros;
    assign product = plane_normalized * rcp_significand;
    assign product_normalized = product[19] ? product : {product[18:0], 1'b0};
    assign product_exponent = 11'(signed'({{3{step_exponent[AXIS][7]}}, step_exponent[AXIS]})
                                  + signed'({3'd0, rcp_exponent[AXIS]})
                                  - 11'sd120
                                  + signed'({10'd0, magnitude_up & rcp_up_carry[AXIS]})
                                  - signed'({8'd0, plane_zeros})
                                  + signed'({10'd0, product[19]}));

    // Apply the IEEE rules to the child term
    always_comb begin
      term_class = FINITE;
      if (plane == 8'd0) begin
        term_class = ZERO;
      end
      if (rcp_class[AXIS] == ZERO) begin
        term_class = ZERO;
      end
      if ((rcp_class[AXIS] == INFINITE) | (magnitude_up & rcp_up_infinite[AXIS])) begin
        term_class = (plane == 8'd0) ? NAN : INFINITE;
      end
      if (rcp_class[AXIS] == NAN) begin
        term_class = NAN;
      end
    end

    logic [19:0]        s1_significand;
    logic signed [10:0] s1_exponent;
    logic [1:0]         s1_class;
    logic               s1_sign;

    always_ff @(posedge stage_clock[0]) begin
      s1_significand <= product_normalized;
      s1_exponent <= product_exponent;
      s1_class <= term_class;
      s1_sign <= rcp_sign[AXIS];
    end

    // -------------------------------------------------------------
    // Stage 2: align the node term and the child term

    logic [31:0]        node_term;
    logic [1:0]         node_class;
    logic signed [10:0] node_exponent;
    logic [23:0]        node_significand;
    logic signed [10:0] child_exponent;
    logic [23:0]        child_significand;
    logic               sum_nan;
    logic               sum_infinite;
    logic               sum_infinite_sign;

    assign node_term = EXIT ? exit_term[AXIS] : entry_term[AXIS];
    assign node_class = (node_term[30:23] == 8'd0) ? ZERO : (node_term[30:23] == 8'hFF) ? ((node_term[22:0] == '0) ? INFINITE : NAN) : FINITE;
    assign node_exponent = (node_class == ZERO) ? ZERO_EXPONENT : 11'(signed'({3'd0, node_term[30:23]}) - 11'sd127);
    assign node_significand = (node_class == ZERO) ? 24'd0 : {1'b1, node_term[22:0]};
    assign child_exponent = (s1_class == ZERO) ? ZERO_EXPONENT : s1_exponent;
    assign child_significand = (s1_class == ZERO) ? 24'd0 : {s1_significand, 4'd0};

    assign sum_nan = (node_class == NAN) | (s1_class == NAN) | ((node_class == INFINITE) & (s1_class == INFINITE) & (node_term[31] != s1_sign));
    assign sum_infinite = ((node_class == INFINITE) | (s1_class == INFINITE)) & !sum_nan;
    assign sum_infinite_sign = (node_class == INFINITE) ? node_term[31] : s1_sign;

    logic               align_subtract;
    logic               align_sign;
    logic signed [10:0] align_exponent;
    logic [23:0]        align_large;
    logic [26:0]        align_small;

    box_align term_align (
        .a_sign(node_term[31]),
        .a_exponent(node_exponent),
        .a_significand(node_significand),
        .b_sign(s1_sign),
        .b_exponent(child_exponent),
        .b_significand(child_significand),
        .subtract(align_subtract),
        .sign(align_sign),
        .exponent(align_exponent),
        .larger(align_large),
        .smaller(align_small)
    );

    logic               s2_subtract;
    logic               s2_sign;
    logic signed [10:0] s2_exponent;
    logic [23:0]        s2_large;
    logic [26:0]        s2_small;
    logic               s2_nan;
    logic               s2_infinite;

    always_ff @(posedge stage_clock[1]) begin
      s2_subtract <= align_subtract;
      s2_sign <= sum_infinite ? sum_infinite_sign : align_sign;
      s2_exponent <= align_exponent;
      s2_large <= align_large;
      s2_small <= align_small;
      s2_nan <= sum_nan;
      s2_infinite <= sum_infinite;
    end

    // -------------------------------------------------------------
    // Stage 3: exact sum and its leading zeros

    logic [27:0] sum;
    logic [4:0]  leading_zeros;

    box_sum term_sum (
        .subtract(s2_subtract),
        .larger(s2_large),
        .smaller(s2_small),
        .sum(sum),
        .leading_zeros(leading_zeros)
    );

    logic [27:0]        s3_sum;
    logic [4:0]         s3_leading_zeros;
    logic               s3_sign;
    logic signed [10:0] s3_exponent;
    logic               s3_nan;
    logic               s3_infinite;

    always_ff @(posedge stage_clock[2]) begin
      s3_sum <= sum;
      s3_leading_zeros <= leading_zeros;
      s3_sign <= s2_sign;
      s3_exponent <= s2_exponent;
      s3_nan <= s2_nan;
      s3_infinite <= s2_infinite;
    end

    // -------------------------------------------------------------
    // Stage 4: round to 12 bits, entry down and exit up

    logic [27:0]        normalized;
    logic signed [10:0] sum_exponent;
    logic               sum_zero;
    logic               inexact;
    logic               toward_infinity;
    logic [12:0]        significand_rounded;
    logic signed [10:0] rounded_exponent;
    logic [19:0]        result;

    assign normalized = s3_sum << s3_leading_zeros;
    assign sum_exponent = 11'(s3_exponent + 11'sd1 - signed'({6'd0, s3_leading_zeros}));
    assign sum_zero = (s3_leading_zeros == 5'd28);
    assign inexact = |normalized[15:0];
    assign toward_infinity = EXIT ? !s3_sign : s3_sign;
    assign significand_rounded = {1'b0, normalized[27:16]} + {12'd0, inexact & toward_infinity};
    assign rounded_exponent = 11'(sum_exponent + signed'({10'd0, significand_rounded[12]}));

    // Saturate by direction; a NaN entry reads as minus infinity and a NaN exit as plus infinity
    always_comb begin
      result = {s3_sign, 8'(rounded_exponent + 11'sd127), significand_rounded[12] ? 11'd0 : significand_rounded[10:0]};
      if (rounded_exponent > 11'sd127) begin
        result = toward_infinity ? {s3_sign, 8'hFF, 11'd0} : {s3_sign, 8'hFE, 11'h7FF};
      end
      if (sum_exponent < -11'sd126) begin
        result = toward_infinity ? {s3_sign, 8'h01, 11'd0} : {s3_sign, 19'd0};
      end
      if (sum_zero) begin
        result = {EXIT ? 1'b0 : 1'b1, 19'd0};
      end
      if (s3_infinite) begin
        result = {s3_sign, 8'hFF, 11'd0};
      end
      if (s3_nan) begin
        result = EXIT ? {1'b0, 8'hFF, 11'd0} : {1'b1, 8'hFF, 11'd0};
      end
    end

    always_ff @(posedge stage_clock[3]) begin
      rounded[slab] <= result;
    end

  end

  // ---------------------------------------------------------------
  // Stage 5: slab rules, largest entry and smallest exit

  // Order keys: sign-magnitude to unsigned, with both zeros equal
  function automatic logic [19:0] order_key(input logic [19:0] value);
    if (value[18:11] == 8'd0) begin
      return 20'h80000;
    end
    return value[19] ? {1'b0, ~value[18:0]} : {1'b1, value[18:0]};
  endfunction

  logic [2:0][19:0] axis_entry;
  logic [2:0][19:0] axis_exit;

  // A zero-direction axis whose slab contains the origin passes for every t
  for (genvar axis = 0; axis < 3; axis++) begin : axes
    logic [19:0] entry_raw;
    logic [19:0] exit_raw;
    logic        within_slab;

    assign entry_raw = order_key(rounded[2 * axis]);
    assign exit_raw = order_key(rounded[2 * axis + 1]);
    assign within_slab = zero_direction_stage[4][axis] & (entry_raw <= 20'h80000) & (exit_raw >= 20'h80000);
    assign axis_entry[axis] = within_slab ? 20'h007FF : entry_raw;
    assign axis_exit[axis] = within_slab ? 20'hFF800 : exit_raw;
  end

  logic [19:0] entry_largest;
  logic [19:0] exit_smallest;

  always_comb begin
    entry_largest = axis_entry[0];
    exit_smallest = axis_exit[0];
    if ((axis_entry[1] >= axis_entry[2]) & (axis_entry[1] > axis_entry[0])) begin
      entry_largest = axis_entry[1];
    end
    if ((axis_entry[2] > axis_entry[1]) & (axis_entry[2] > axis_entry[0])) begin
      entry_largest = axis_entry[2];
    end
    if ((axis_exit[1] <= axis_exit[2]) & (axis_exit[1] < axis_exit[0])) begin
      exit_smallest = axis_exit[1];
    end
    if ((axis_exit[2] < axis_exit[1]) & (axis_exit[2] < axis_exit[0])) begin
      exit_smallest = axis_exit[2];
    end
  end

  logic [19:0] s5_entry;
  logic [19:0] s5_exit;
  logic [1:0]  s5_index;
  logic        s5_enabled;

  always_ff @(posedge stage_clock[4]) begin
    s5_entry <= entry_largest;
    s5_exit <= exit_smallest;
    s5_index <= index_stage[4];
    s5_enabled <= enabled_stage[4];
  end

  // ---------------------------------------------------------------
  // Hit test against the ray interval

  assign done = valid[4];
  assign done_index = s5_index;
  assign entry_key = s5_entry;
  assign hit = s5_enabled & !no_hit & (s5_entry <= s5_exit) & (s5_exit >= tmin_key) & (s5_entry <= closest_key);

endmodule
