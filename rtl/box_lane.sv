// Box lane

module box_lane (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    start,
    input  logic [1:0]              child_index,
    input  logic                    child_enabled,
    input  logic [47:0]             child,
    input  logic [2:0]              zero_direction,
    input  logic [2:0]              rcp_sign,

    input  logic [5:0][10:0]        rcp_fraction,

    input  logic [5:0]              child_sign,
    input  logic [5:0][1:0]         child_class,
    input  logic [5:0][10:0]        child_exponent,
    input  logic [5:0]              node_sign,
    input  logic [5:0][1:0]         node_class,
    input  logic [5:0][10:0]        node_exponent,
    input  logic [5:0][23:0]        node_significand,
    input  logic [5:0][10:0]        exponent_gap,

    input  logic [19:0]             tmin_key,
    input  logic [19:0]             closest_key,
    input  logic                    no_hit,

    output logic                    done,
    output logic [1:0]              done_index,
    output logic                    hit,
    output logic [19:0]             entry_key
);

  localparam int STAGES = 7;
  localparam logic signed [10:0] ZERO_EXPONENT = -11'sd512;

  // Operand classes
  localparam logic [1:0] FINITE   = 2'd0;
  localparam logic [1:0] ZERO     = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN      = 2'd3;

  // Slabs 0, 2 and 4 are the entries of x, y and z, slabs 1, 3 and 5 the exits.
  localparam int SLABS = 6;

  logic [STAGES-1:0] valid;

  // Track the register stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[STAGES-2:0], start};
    end
  end

  logic [STAGES-1:0] stage_clock;

  for (genvar stage = 0; stage < STAGES; stage++) begin : gates
    clock_gate stage_gate (
        .clk(clk),
        .enable(stage == 0 ? start : valid[stage - 1]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[stage])
    );
  end

  // Child state carried along the stages
  logic [STAGES-1:0][1:0] index_stage;
  logic [STAGES-1:0]      enabled_stage;
  logic [STAGES-1:0][2:0] zero_direction_stage;

  assign index_stage[0] = child_index;
  assign enabled_stage[0] = child_enabled;
  assign zero_direction_stage[0] = zero_direction;

  for (genvar stage = 1; stage < STAGES; stage++) begin : carry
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

  // ---------------------------------------------------------------
  // Stage 1: pick and normalize the plane of each slab

  logic [SLABS-1:0][7:0] plane_normalized;
  logic [SLABS-1:0][2:0] plane_zeros;

  for (genvar slab = 0; slab < SLABS; slab++) begin : planes
    localparam int AXIS = slab / 2;
    localparam bit EXIT = (slab % 2) == 1;

    // The entry uses rd12(r) and the exit ru12(r); the plane with the larger magnitude of r goes with the high plane.
    logic       magnitude_up;
    logic [7:0] plane;
    logic [2:0] zeros;

    assign magnitude_up = EXIT ? !rcp_sign[AXIS] : rcp_sign[AXIS];
    assign plane = magnitude_up ? child[24 + 8 * AXIS +: 8] : child[8 * AXIS +: 8];

    always_comb begin
      zeros = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (plane[i]) begin
          zeros = 3'(7 - i);
        end
      end
    end

    always_ff @(posedge stage_clock[0]) begin
      plane_normalized[slab] <= plane << zeros;
      plane_zeros[slab] <= zeros;
    end
  end

  logic [SLABS-1:0][19:0] rounded;

  for (genvar slab = 0; slab < SLABS; slab++) begin : slabs

    localparam bit EXIT = (slab % 2) == 1;

    // -------------------------------------------------------------
    // Stage 2: child term q * 2^e * r12 as an exact product

    logic [11:0] rcp_significand;

    assign rcp_significand = {1'b1, rcp_fraction[slab]};

    logic [19:0] s2_product;
    logic [2:0]  s2_zeros;

    always_ff @(posedge stage_clock[1]) begin
      s2_product <= plane_normalized[slab] * rcp_significand;
      s2_zeros <= plane_zeros[slab];
    end

    // -------------------------------------------------------------
    // Stage 3: order the node term and the child term

    logic               product_top;
    logic               plane_zero;
    logic [1:0]         term_class;
    logic signed [10:0] term_exponent;
    logic [23:0]        term_significand;
    logic signed [10:0] gap;
    logic               node_larger;

    assign product_top = s2_product[19];
    assign plane_zero = !s2_product[19] & !s2_product[18];

    // Apply the IEEE rules to the child term
    always_comb begin
      term_class = child_class[slab];
      if (term_class == FINITE) begin
        term_class = plane_zero ? ZERO : FINITE;
      end
      if (term_class == INFINITE) begin
        term_class = plane_zero ? NAN : INFINITE;
      end
    end

    assign term_exponent = (term_class == ZERO) ? ZERO_EXPONENT
                         : 11'(child_exponent[slab] - signed'({8'd0, s2_zeros}) + signed'({10'd0, product_top}));
    assign term_significand = (term_class == ZERO) ? 24'd0
                            : (product_top ? {s2_product, 4'd0} : {s2_product[18:0], 5'd0});

    // The node exponent less the child exponent, from a per-node offset
    assign gap = 11'(exponent_gap[slab] + signed'({8'd0, s2_zeros}) - signed'({10'd0, product_top}));

    always_comb begin
      node_larger = (gap > 11'sd0) | ((gap == 11'sd0) & (node_significand[slab] >= term_significand));
      if (term_class == ZERO) begin
        node_larger = 1'b1;
      end
      if (node_class[slab] == ZERO) begin
        node_larger = (term_class == ZERO);
      end
    end

    logic sum_nan;
    logic sum_infinite;
    logic sum_infinite_sign;

    assign sum_nan = (node_class[slab] == NAN) | (term_class == NAN) | ((node_class[slab] == INFINITE) & (term_class == INFINITE) & (node_sign[slab] != child_sign[slab]));
    assign sum_infinite = ((node_class[slab] == INFINITE) | (term_class == INFINITE)) & !sum_nan;
    assign sum_infinite_sign = (node_class[slab] == INFINITE) ? node_sign[slab] : child_sign[slab];

    logic [10:0] shift_full;

    // Either operand that is zero shifts to zero, so its shift is free.
    assign shift_full = node_larger ? gap : 11'(-gap);

    logic               s3_subtract;
    logic               s3_sign;
    logic signed [10:0] s3_exponent;
    logic [23:0]        s3_large;
    logic [23:0]        s3_small;
    logic [4:0]         s3_shift;
    logic               s3_nan;
    logic               s3_infinite;

    always_ff @(posedge stage_clock[2]) begin
      s3_subtract <= node_sign[slab] ^ child_sign[slab];
      s3_sign <= sum_infinite ? sum_infinite_sign : (node_larger ? node_sign[slab] : child_sign[slab]);
      s3_exponent <= node_larger ? node_exponent[slab] : term_exponent;
      s3_large <= node_larger ? node_significand[slab] : term_significand;
      s3_small <= node_larger ? term_significand : node_significand[slab];
      s3_shift <= (shift_full[10] | (shift_full[9:0] > 10'd27)) ? 5'd27 : shift_full[4:0];
      s3_nan <= sum_nan;
      s3_infinite <= sum_infinite;
    end

    // -------------------------------------------------------------
    // Stage 4: align and add

    logic [26:0] shifted;
    logic [27:0] sum;

    box_shift term_shift (
        .significand(s3_small),
        .shift(s3_shift),
        .shifted(shifted)
    );

    box_sum term_sum (
        .subtract(s3_subtract),
        .larger(s3_large),
        .smaller(shifted),
        .sum(sum)
    );

    logic [27:0]        s4_sum;
    logic               s4_sign;
    logic signed [10:0] s4_exponent;
    logic               s4_nan;
    logic               s4_infinite;

    always_ff @(posedge stage_clock[3]) begin
      s4_sum <= sum;
      s4_sign <= s3_sign;
      s4_exponent <= s3_exponent;
      s4_nan <= s3_nan;
      s4_infinite <= s3_infinite;
    end

    // -------------------------------------------------------------
    // Stage 5: normalize to 12 bits and a sticky bit

    logic [4:0]  leading_zeros;
    logic [27:0] normalized;
    logic [27:0] below_round;

    box_leading_zeros term_zeros (
        .sum(s4_sum),
        .count(leading_zeros)
    );

    assign normalized = s4_sum << leading_zeros;

    // Find the sticky bit from the count, in parallel with the shifter
    always_comb begin
      for (int i = 0; i < 28; i++) begin
        below_round[i] = (i + 32'(leading_zeros) <= 15);
      end
    end

    logic [11:0]        s5_significand;
    logic               s5_inexact;
    logic signed [10:0] s5_exponent;
    logic               s5_zero;
    logic               s5_sign;
    logic               s5_nan;
    logic               s5_infinite;

    always_ff @(posedge stage_clock[4]) begin
      s5_significand <= normalized[27:16];
      s5_inexact <= |(s4_sum & below_round);
      s5_exponent <= 11'(s4_exponent + 11'sd1 - signed'({6'd0, leading_zeros}));
      s5_zero <= (s4_sum == 28'd0);
      s5_sign <= s4_sign;
      s5_nan <= s4_nan;
      s5_infinite <= s4_infinite;
    end

    // -------------------------------------------------------------
    // Stage 6: round to 12 bits, entry down and exit up

    logic               toward_infinity;
    logic [12:0]        significand_rounded;
    logic               exponent_overflow;
    logic [19:0]        result;

    assign toward_infinity = EXIT ? !s5_sign : s5_sign;
    assign significand_rounded = {1'b0, s5_significand} + {12'd0, s5_inexact & toward_infinity};
    assign exponent_overflow = (s5_exponent > 11'sd127) | ((s5_exponent == 11'sd127) & significand_rounded[12]);

    // Saturate by direction; a NaN entry reads as minus infinity and a NaN exit as plus infinity
    always_comb begin
      result = {s5_sign, 8'(s5_exponent + 11'sd127 + signed'({10'd0, significand_rounded[12]})), significand_rounded[12] ? 11'd0 : significand_rounded[10:0]};
      if (exponent_overflow) begin
        result = toward_infinity ? {s5_sign, 8'hFF, 11'd0} : {s5_sign, 8'hFE, 11'h7FF};
      end
      if (s5_exponent < -11'sd126) begin
        result = toward_infinity ? {s5_sign, 8'h01, 11'd0} : {s5_sign, 19'd0};
      end
      if (s5_zero) begin
        result = {EXIT ? 1'b0 : 1'b1, 19'd0};
      end
      if (s5_infinite) begin
        result = {s5_sign, 8'hFF, 11'd0};
      end
      if (s5_nan) begin
        result = EXIT ? {1'b0, 8'hFF, 11'd0} : {1'b1, 8'hFF, 11'd0};
      end
    end

    // Store the result as an order key: sign-magnitude to unsigned, with both zeros equal
    always_ff @(posedge stage_clock[5]) begin
      if (result[18:11] == 8'd0) begin
        rounded[slab] <= 20'h80000;
      end
      else begin
        rounded[slab] <= result[19] ? {1'b0, ~result[18:0]} : {1'b1, result[18:0]};
      end
    end

  end

  // ---------------------------------------------------------------
  // Stage 7: slab rules, largest entry and smallest exit

  logic [2:0][19:0] axis_entry;
  logic [2:0][19:0] axis_exit;

  // A zero-direction axis whose slab contains the origin passes for every t
  for (genvar axis = 0; axis < 3; axis++) begin : axes
    logic within_slab;

    assign within_slab = zero_direction_stage[6][axis] & (rounded[2 * axis] <= 20'h80000) & (rounded[2 * axis + 1] >= 20'h80000);
    assign axis_entry[axis] = within_slab ? 20'h007FF : rounded[2 * axis];
    assign axis_exit[axis] = within_slab ? 20'hFF800 : rounded[2 * axis + 1];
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

  logic [19:0] s7_entry;
  logic [19:0] s7_exit;
  logic [1:0]  s7_index;
  logic        s7_enabled;

  always_ff @(posedge stage_clock[6]) begin
    s7_entry <= entry_largest;
    s7_exit <= exit_smallest;
    s7_index <= index_stage[6];
    s7_enabled <= enabled_stage[6];
  end

  // ---------------------------------------------------------------
  // Hit test against the ray interval

  assign done = valid[6];
  assign done_index = s7_index;
  assign entry_key = s7_entry;
  assign hit = s7_enabled & !no_hit & (s7_entry <= s7_exit) & (s7_exit >= tmin_key) & (s7_entry <= closest_key);

endmodule
