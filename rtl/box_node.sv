// Node setup and box lanes

module box_node
  import salon_pkg::*;
#(
    parameter int BOX_LANES = 1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        node_valid,
    output logic        node_ready,
    input  node_job_t   node_job,

    output logic        res_valid,
    output test_info_t  res_info,
    output logic [3:0]  res_mask,
    output logic [7:0]  res_order
);

  // Node rate and schedule, in cycles after the job is taken
  localparam int INTERVAL = (4 + BOX_LANES - 1) / BOX_LANES;
  localparam int STEPS = INTERVAL;
  localparam bit SERIAL = (INTERVAL >= 3);
  localparam int AXIS_UNITS = SERIAL ? 1 : 3;
  localparam int AXIS_STEPS = 3 / AXIS_UNITS;
  localparam int SETUP_DONE = 6;
  localparam int LANE_START = SERIAL ? SETUP_DONE + 2 : SETUP_DONE - 1;
  localparam int TERM_LOAD = LANE_START + 1;
  localparam int HIT_LOAD = LANE_START + 5;
  localparam int INFO_LOAD = LANE_START + 6;
  localparam int SORT = LANE_START + 6 + STEPS;
  localparam int PULSES = SORT + 1;

  // Operand classes
  localparam logic [1:0] FINITE   = 2'd0;
  localparam logic [1:0] ZERO     = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN      = 2'd3;

  localparam logic [31:0] ZERO_DIRECTION_RCP = 32'h5F800000;

  // ---------------------------------------------------------------
  // Job intake

  logic              accept;
  logic [PULSES-1:0] pulse;

  assign accept = node_valid & node_ready;
  assign pulse[0] = accept;

  // Mark each cycle of a job's schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse[PULSES-1:1] <= '0;
    end
    else begin
      pulse[PULSES-1:1] <= pulse[PULSES-2:0];
    end
  end

  // Hold off the next job for the rest of the node interval
  logic ready_next;

  always_comb begin
    ready_next = !accept;
    for (int i = 1; i < INTERVAL - 1; i++) begin
      if (pulse[i]) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_ready <= 1'b0;
    end
    else begin
      node_ready <= ready_next;
    end
  end

  logic      job_clock;
  node_job_t job;

  clock_gate job_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(scan_en),
      .gated_clk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    job <= node_job;
  end

  // ---------------------------------------------------------------
  // Node terms

  logic [2:0][31:0] axis_entry_term;
  logic [2:0][31:0] axis_exit_term;

  for (genvar unit = 0; unit < AXIS_UNITS; unit++) begin : setup_units
    logic        start;
    logic [31:0] node_origin;
    logic [31:0] ray_origin;
    logic [31:0] reciprocal;
    logic        done;
    logic [31:0] entry_term;
    logic [31:0] exit_term;

    // Feed one axis per step, x first
    always_comb begin
      start = 1'b0;
      node_origin = job.line.origin[unit];
      ray_origin = job.ray.origin[unit];
      reciprocal = job.ray.rcp[unit];
      for (int step = 0; step < AXIS_STEPS; step++) begin
        if (pulse[1 + step]) begin
          start = 1'b1;
          node_origin = job.line.origin[unit + step * AXIS_UNITS];
          ray_origin = job.ray.origin[unit + step * AXIS_UNITS];
          reciprocal = job.ray.rcp[unit + step * AXIS_UNITS];
        end
      end
    end

    box_setup setup (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(start),
        .node_origin(node_origin),
        .ray_origin(ray_origin),
        .reciprocal(reciprocal),
        .done(done),
        .entry_term(entry_term),
        .exit_term(exit_term)
    );
  end

  for (genvar axis = 0; axis < 3; axis++) begin : axis_terms
    localparam int UNIT = axis % AXIS_UNITS;
    localparam int STEP = axis / AXIS_UNITS;

    logic term_clock;

    clock_gate term_gate (
        .clk(clk),
        .enable(pulse[SETUP_DONE + STEP]),
        .test_enable(scan_en),
        .gated_clk(term_clock)
    );

    logic [31:0] entry_term;
    logic [31:0] exit_term;

    always_ff @(posedge term_clock) begin
      entry_term <= setup_units[UNIT].entry_term;
      exit_term <= setup_units[UNIT].exit_term;
    end

    assign axis_entry_term[axis] = entry_term;
    assign axis_exit_term[axis] = exit_term;

    // Check that the schedule matches the setup pipeline
    always_ff @(posedge clk) begin
      if (!rst & pulse[SETUP_DONE + STEP]) begin
        assert (setup_units[UNIT].done);
      end
    end
  end

  // With one setup unit the x and y terms are ready before z, so all three
  // are copied once z is in and held for the lanes over the whole node.
  logic [2:0][31:0] lane_entry_term;
  logic [2:0][31:0] lane_exit_term;

  if (SERIAL) begin : term_copy
    logic copy_clock;

    clock_gate copy_gate (
        .clk(clk),
        .enable(pulse[TERM_LOAD]),
        .test_enable(scan_en),
        .gated_clk(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      lane_entry_term <= axis_entry_term;
      lane_exit_term <= axis_exit_term;
    end
  end
  else begin : term_direct
    assign lane_entry_term = axis_entry_term;
    assign lane_exit_term = axis_exit_term;
  end

  // ---------------------------------------------------------------
  // Child fields and reciprocals rounded to 12 bits

  typedef struct packed {
    logic [3:0]        child_valid;
    logic [3:0][47:0]  child;
    logic [2:0][7:0]   step_exponent;
    logic [2:0]        rcp_sign;
    logic [2:0][1:0]   rcp_class;
    logic [2:0][7:0]   rcp_exponent;
    logic [2:0][10:0]  rcp_down;
    logic [2:0][10:0]  rcp_up;
    logic [2:0]        rcp_up_carry;
    logic [2:0]        rcp_up_infinite;
    logic [2:0]        zero_direction;
  } lane_fields_t;

  lane_fields_t fields_in;
  lane_fields_t fields;

  always_comb begin
    fields_in.child_valid = job.line.child_valid;
    fields_in.child = job.line.child;
    fields_in.step_exponent = job.line.exponent;
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] r;
      logic [11:0] up;
      r = job.ray.rcp[axis];
      up = {1'b0, r[22:12]} + {11'd0, |r[11:0]};
      fields_in.rcp_sign[axis] = r[31];
      fields_in.rcp_class[axis] = (r[30:23] == 8'd0) ? ZERO : (r[30:23] == 8'hFF) ? ((r[22:0] == '0) ? INFINITE : NAN) : FINITE;
      fields_in.rcp_exponent[axis] = r[30:23];
      fields_in.rcp_down[axis] = r[22:12];
      fields_in.rcp_up[axis] = up[10:0];
      fields_in.rcp_up_carry[axis] = up[11];
      fields_in.rcp_up_infinite[axis] = up[11] & (r[30:23] == 8'hFE);
      fields_in.zero_direction[axis] = (r[30:0] == ZERO_DIRECTION_RCP[30:0]);
    end
  end

  box_delay #(
      .WIDTH($bits(lane_fields_t)),
      .DELAY(LANE_START),
      .INTERVAL(INTERVAL),
      .PULSES(PULSES)
  ) fields_delay (
      .clk(clk),
      .scan_en(scan_en),
      .pulse(pulse),
      .data_in(fields_in),
      .data_out(fields)
  );

  // ---------------------------------------------------------------
  // Ray interval as 12-bit order keys

  // Order keys: sign-magnitude to unsigned, with both zeros equal
  function automatic logic [19:0] order_key(input logic [19:0] value);
    if (value[18:11] == 8'd0) begin
      return 20'h80000;
    end
    return value[19] ? {1'b0, ~value[18:0]} : {1'b1, value[18:0]};
  endfunction

  // Round a binary32 to the 12-bit grid, up or down. Distances on that grid
  // compare with the rounded value exactly as with the original.
  function automatic logic [19:0] grid_key(input logic [31:0] value, input logic up);
    logic [18:0] magnitude;
    logic        toward_infinity;
    if (value[30:23] == 8'd0) begin
      return 20'h80000;
    end
    toward_infinity = up ? !value[31] : value[31];
    magnitude = value[30:12] + {18'd0, toward_infinity & (|value[11:0]) & (value[30:23] != 8'hFF)};
    return order_key({value[31], magnitude});
  endfunction

  typedef struct packed {
    logic [19:0] tmin_key;
    logic [19:0] closest_key;
    logic        no_hit;
  } interval_t;

  interval_t interval_in;
  interval_t interval;

  assign interval_in.tmin_key = grid_key(job.ray.tmin, 1'b1);
  assign interval_in.closest_key = grid_key(job.ray.closest_t, 1'b0);
  assign interval_in.no_hit = ((job.ray.tmin[30:23] == 8'hFF) & (job.ray.tmin[22:0] != '0))
                            | ((job.ray.closest_t[30:23] == 8'hFF) & (job.ray.closest_t[22:0] != '0));

  box_delay #(
      .WIDTH($bits(interval_t)),
      .DELAY(HIT_LOAD),
      .INTERVAL(INTERVAL),
      .PULSES(PULSES)
  ) interval_delay (
      .clk(clk),
      .scan_en(scan_en),
      .pulse(pulse),
      .data_in(interval_in),
      .data_out(interval)
  );

  test_info_t info;

  box_delay #(
      .WIDTH($bits(test_info_t)),
      .DELAY(INFO_LOAD),
      .INTERVAL(INTERVAL),
      .PULSES(PULSES)
  ) info_delay (
      .clk(clk),
      .scan_en(scan_en),
      .pulse(pulse),
      .data_in(job.info),
      .data_out(info)
  );

  // ---------------------------------------------------------------
  // Lanes, one child each per cycle

  logic [BOX_LANES-1:0]       lane_done;
  logic [BOX_LANES-1:0][1:0]  lane_index;
  logic [BOX_LANES-1:0]       lane_hit;
  logic [BOX_LANES-1:0][19:0] lane_entry;

  for (genvar lane = 0; lane < BOX_LANES; lane++) begin : lanes
    logic        start;
    logic [1:0]  child_index;

    // Step s gives lane l child l + s * BOX_LANES
    always_comb begin
      start = 1'b0;
      child_index = 2'(lane);
      for (int step = 0; step < STEPS; step++) begin
        if (pulse[LANE_START + 1 + step] & (lane + step * BOX_LANES < 4)) begin
          start = 1'b1;
          child_index = 2'(lane + step * BOX_LANES);
        end
      end
    end

    box_lane lane_unit (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(start),
        .child_index(child_index),
        .child_enabled(fields.child_valid[child_index]),
        .child(fields.child[child_index]),
        .rcp_sign(fields.rcp_sign),
        .rcp_class(fields.rcp_class),
        .rcp_exponent(fields.rcp_exponent),
        .rcp_down(fields.rcp_down),
        .rcp_up(fields.rcp_up),
        .rcp_up_carry(fields.rcp_up_carry),
        .rcp_up_infinite(fields.rcp_up_infinite),
        .zero_direction(fields.zero_direction),
        .step_exponent(fields.step_exponent),
        .entry_term(lane_entry_term),
        .exit_term(lane_exit_term),
        .tmin_key(interval.tmin_key),
        .closest_key(interval.closest_key),
        .no_hit(interval.no_hit),
        .done(lane_done[lane]),
        .done_index(lane_index[lane]),
        .hit(lane_hit[lane]),
        .entry_key(lane_entry[lane])
    );
  end

  // ---------------------------------------------------------------
  // Collect the four children

  logic [3:0]       slot_hit;
  logic [3:0][19:0] slot_entry;

  for (genvar c = 0; c < 4; c++) begin : slots
    logic        write;
    logic        hit_in;
    logic [19:0] entry_in;
    logic        slot_clock;

    always_comb begin
      write = 1'b0;
      hit_in = 1'b0;
      entry_in = '0;
      for (int lane = 0; lane < BOX_LANES; lane++) begin
        if (lane_done[lane] & (lane_index[lane] == 2'(c))) begin
          write = 1'b1;
          hit_in = lane_hit[lane];
          entry_in = lane_entry[lane];
        end
      end
    end

    clock_gate slot_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
    );

    logic        hit;
    logic [19:0] entry;

    always_ff @(posedge slot_clock) begin
      hit <= hit_in;
      entry <= entry_in;
    end

    assign slot_hit[c] = hit;
    assign slot_entry[c] = entry;
  end

  // ---------------------------------------------------------------
  // Sort: hits by entry then child number, then misses by child number

  logic [3:0][20:0] sort_key;
  logic [3:0][1:0]  rank;
  logic [7:0]       order;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sort_key[c] = slot_hit[c] ? {1'b0, slot_entry[c]} : 21'h100000;
    end
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if ((other < c) & (sort_key[other] <= sort_key[c])) begin
          rank[c] = rank[c] + 2'd1;
        end
        if ((other > c) & (sort_key[other] < sort_key[c])) begin
          rank[c] = rank[c] + 2'd1;
        end
      end
    end
    order = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int c = 0; c < 4; c++) begin
        if (rank[c] == 2'(slot)) begin
          order[2 * slot +: 2] = 2'(c);
        end
      end
    end
  end

  logic result_clock;

  clock_gate result_gate (
      .clk(clk),
      .enable(pulse[SORT]),
      .test_enable(scan_en),
      .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_info <= info;
    res_mask <= slot_hit;
    res_order <= order;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= pulse[SORT];
    end
  end

endmodule
