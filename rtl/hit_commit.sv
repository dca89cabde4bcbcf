// Opacity routing, closest-hit commit and any-hit park

module hit_commit
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_park,
    input  logic         rst_port,
    input  logic         scan_en,
    input  logic [2:0]   epoch,
    input  logic         omm_enable,

    input  logic         cand_valid,
    input  candidate_t   cand,

    input  logic         div_done,
    input  logic [31:0]  div_t,
    input  logic [31:0]  div_u,
    input  logic [31:0]  div_v,

    input  logic         miss_valid,
    input  test_info_t   miss_info,

    output logic         omm_lookup_valid,
    output omm_desc_t    omm_lookup_desc,
    output logic [31:0]  omm_lookup_u,
    output logic [31:0]  omm_lookup_v,
    input  logic         omm_lookup_done,
    input  logic [1:0]   omm_lookup_state,

    input  logic         commit_slot,
    input  logic         commit_slot_next,
    output logic         rec_write,
    output logic [7:0]   rec_write_ray,
    output logic [127:0] rec_write_data,

    output logic         fwd_valid,
    output logic [7:0]   fwd_ray,
    output logic [31:0]  fwd_t,

    output logic         park_free,
    output logic [4:0]   park_free_index,
    input  logic         park_reserve,

    input  logic [7:0]   release_ray,
    output logic         release_busy,

    output logic         shd_ahit_valid,
    input  logic         shd_ahit_ready,
    output logic [135:0] shd_ahit_data,
    input  logic         shd_ahres_valid,
    output logic         shd_ahres_ready,
    input  logic [12:0]  shd_ahres_data,

    output logic         res_valid,
    output result_t      res,

    output logic         result_slot_return,
    output logic         result_slot_request,
    input  logic         result_slot_held,
    output logic         result_slot_use,

    output logic         count_commit,
    output logic         count_ahit_request,
    output logic         count_ahit_drop,
    output logic         count_omm_unknown
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RESULT_DEPTH = 8;

  // The lookup leaves a register a cycle after the division completes, and the
  // decoder answers 3 cycles after it sees it
  localparam int LOOKUP_STAGES = 4;

  // Results that can wait are taken only up to this fill level, so that a miss
  // and a commit, which cannot wait, always find room behind them.
  localparam int RESULT_SHARED_LIMIT = 4;

  // candidate queue
  test_info_t             queue_info    [QUEUE_DEPTH];
  logic [30:0]            queue_closest [QUEUE_DEPTH];
  logic [31:0]            queue_prim    [QUEUE_DEPTH];
  logic                   queue_opaque  [QUEUE_DEPTH];
  omm_desc_t              queue_omm     [QUEUE_DEPTH];
  logic                   queue_lookup  [QUEUE_DEPTH];
  logic [30:0]            queue_t       [QUEUE_DEPTH];
  logic [30:0]            queue_u       [QUEUE_DEPTH];
  logic [30:0]            queue_v       [QUEUE_DEPTH];
  logic [1:0]             queue_state   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_divided;
  logic [QUEUE_DEPTH-1:0] queue_looked;
  logic [1:0]             queue_write;
  logic [1:0]             queue_divide;
  logic [1:0]             queue_read;
  logic [1:0]             queue_behind;
  logic [30:0]            candidate_closest;
  logic                   candidate_lookup;

  // micromap lookups in flight
  logic [LOOKUP_STAGES-1:0] lookup_pending;
  logic [1:0]             lookup_index  [LOOKUP_STAGES];
  logic                   lookup_arrives;
  logic [1:0]             lookup_arrive_index;

  // The queue head is held in registers of its own, a copy of the entry at
  // queue_read, so that the route, the commit register and the park's fill bus
  // start from flip-flops rather than from the queue's read multiplexer.
  typedef struct packed {
    test_info_t  info;
    logic [31:0] prim;
    logic        opaque;
    logic        lookup;
    logic [30:0] t;
    logic [30:0] u;
    logic [30:0] v;
    logic [1:0]  state;
    logic [30:0] closest;
    logic        live;
    logic        divided;
    logic        looked;
  } head_t;

  head_t                  head;
  head_t                  head_stay;
  head_t                  head_move;
  head_t                  behind;
  logic                   head_push;
  logic                   head_divide;
  logic                   head_forward;
  logic                   behind_push;
  logic                   behind_divide;
  logic                   behind_look;
  logic                   behind_forward;

  // queue head and its route
  test_info_t             head_info;
  logic [7:0]             head_ray;
  logic                   head_lookup_now;
  logic                   head_ready;
  logic                   head_ready_stay;
  logic                   head_ready_move;
  logic                   head_closer_forward;
  logic                   head_closer_held;
  logic                   head_forward_now;
  logic                   accept_closer_forward;
  logic                   accept_closer_held;
  logic                   accept_forward_now;
  logic                   head_ready_soon;
  logic [1:0]             head_state;
  logic [30:0]            head_closest;
  logic                   head_closer;
  logic [3:0]             route_commit_by;
  logic [3:0]             route_anyhit_by;
  logic [3:0]             route_transparent_by;
  logic [3:0]             route_unknown_by;
  logic [3:0]             exit_by;
  logic [3:0]             exit_commit_by;
  logic [3:0]             exit_anyhit_by;
  logic [3:0]             exit_transparent_by;
  logic                   route_unknown;
  logic                   exit;
  logic                   exit_commit;
  logic                   exit_anyhit;
  logic                   exit_transparent;

  // commit register
  logic                   commit_valid;
  logic                   commit_closer;
  logic [7:0]             commit_ray;
  logic [30:0]            commit_t;
  logic [30:0]            commit_u;
  logic [30:0]            commit_v;
  logic [31:0]            commit_prim;
  logic [9:0]             commit_cookie;
  logic                   commit_anyhit;
  logic                   commit_end;
  logic [4:0]             commit_index;
  logic                   commit_free;
  logic                   commit_load;
  logic                   commit_now;
  logic                   commit_write;
  logic                   commit_clock;
  logic                   commit_closer_in;
  logic                   write_next;

  // forwards, from registers loaded with the commit register: one set for the
  // ports and one for the holders inside this unit
  logic                   fwd_valid_int;
  logic [7:0]             fwd_ray_int;
  logic [30:0]            fwd_t_int;
  logic [30:0]            fwd_t_port;

  // micromap lookup registers
  logic                   lookup_load;

  // park connections
  logic                   accept_valid;
  logic                   accept_take;
  logic [4:0]             accept_index;
  logic [7:0]             accept_ray;
  logic [30:0]            accept_t;
  logic [30:0]            accept_u;
  logic [30:0]            accept_v;
  logic [31:0]            accept_prim;
  logic [30:0]            accept_closest;
  logic [9:0]             accept_cookie;
  logic                   accept_end;
  logic                   accept_closer;
  logic                   park_result_valid;
  logic                   park_result_take;
  logic [7:0]             park_result_ray;
  logic [9:0]             park_result_cookie;
  logic [1:0]             park_result_outcome;
  logic                   park_result_end;
  logic                   park_count_request;
  logic                   park_count_drop;

  // result buffer
  logic [7:0]             result_ray     [RESULT_DEPTH];
  logic [9:0]             result_cookie  [RESULT_DEPTH];
  logic [1:0]             result_outcome [RESULT_DEPTH];
  logic                   result_end     [RESULT_DEPTH];
  logic                   result_anyhit  [RESULT_DEPTH];
  logic [2:0]             result_write;
  logic [2:0]             result_read;
  logic [3:0]             result_count;
  logic [3:0]             result_count_next;
  logic                   result_space;
  logic                   result_pop;
  logic                   shared_push;
  logic [7:0]             shared_ray;
  logic [9:0]             shared_cookie;
  logic [1:0]             shared_outcome;
  logic                   shared_end;
  logic                   shared_anyhit;
  logic [2:0]             commit_position;
  logic [2:0]             shared_position;
  logic [1:0]             push_count;

  // take candidates in order
  assign candidate_closest = (fwd_valid_int && fwd_ray_int == cand.info.ray) ? fwd_t_int : cand.closest_t[30:0];
  assign candidate_lookup = !cand.info.flags.force_opaque && cand.omm.present && omm_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_divide <= '0;
      queue_read <= '0;
    end else begin
      if (cand_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (div_done) begin
        queue_divide <= queue_divide + 2'd1;
      end
      if (exit) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // Ask the micromap decoder as the division completes, from registers, so that
  // the decoder's tag compare starts at flip-flops. The decoder sees the lookup a
  // cycle after the division and answers 3 cycles later.
  assign lookup_load = div_done && queue_lookup[queue_divide];

  always_ff @(posedge clk) begin
    if (rst) begin
      omm_lookup_valid <= 1'b0;
    end else begin
      omm_lookup_valid <= lookup_load;
    end
  end

  gated_register #(.WIDTH($bits(omm_desc_t) + 62)) u_lookup (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (lookup_load),
      .d       ({queue_omm[queue_divide], div_u[30:0], div_v[30:0]}),
      .q       ({omm_lookup_desc, omm_lookup_u[30:0], omm_lookup_v[30:0]})
  );

  assign omm_lookup_u[31] = 1'b0;
  assign omm_lookup_v[31] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= '0;
    end else begin
      lookup_pending <= {lookup_pending[LOOKUP_STAGES-2:0], lookup_load};
    end
  end

  always_ff @(posedge clk) begin
    lookup_index[0] <= queue_divide;
    for (int k = 1; k < LOOKUP_STAGES; k++) begin
      lookup_index[k] <= lookup_index[k-1];
    end
  end

  assign lookup_arrives = lookup_pending[LOOKUP_STAGES-1];
  assign lookup_arrive_index = lookup_index[LOOKUP_STAGES-1];

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue
    test_info_t  info;
    logic [31:0] prim;
    logic        opaque;
    omm_desc_t   omm;
    logic        lookup;
    logic [30:0] t;
    logic [30:0] u;
    logic [30:0] v;
    logic [1:0]  state;
    logic [30:0] closest;
    logic        push_select;
    logic        divide_select;
    logic        lookup_select;
    logic        forward_select;
    logic        push_clock;
    logic        divide_clock;
    logic        lookup_clock;
    logic        closest_clock;

    assign push_select = cand_valid && queue_write == 2'(i);
    assign divide_select = div_done && queue_divide == 2'(i);
    assign lookup_select = lookup_arrives && lookup_arrive_index == 2'(i);
    assign forward_select = fwd_valid_int && queue_live[i] && info.ray == fwd_ray_int;

    // mark the entry's progress
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_live[i] <= 1'b0;
        queue_divided[i] <= 1'b0;
        queue_looked[i] <= 1'b0;
      end else if (push_select) begin
        queue_live[i] <= 1'b1;
        queue_divided[i] <= 1'b0;
        queue_looked[i] <= 1'b0;
      end else begin
        if (exit && queue_read == 2'(i)) begin
          queue_live[i] <= 1'b0;
        end
        if (divide_select) begin
          queue_divided[i] <= 1'b1;
        end
        if (lookup_select) begin
          queue_looked[i] <= 1'b1;
        end
      end
    end

    // hold the candidate
    clock_gate u_push_gate (
        .clk        (clk),
        .enable     (push_select),
        .test_enable(scan_en),
        .gated_clk  (push_clock)
    );

    always_ff @(posedge push_clock) begin
      info <= cand.info;
      prim <= cand.prim_id;
      opaque <= cand.opaque;
      omm <= cand.omm;
      lookup <= candidate_lookup;
    end

    assign queue_info[i] = info;
    assign queue_prim[i] = prim;
    assign queue_opaque[i] = opaque;
    assign queue_omm[i] = omm;
    assign queue_lookup[i] = lookup;

    // hold the quotients
    clock_gate u_divide_gate (
        .clk        (clk),
        .enable     (divide_select),
        .test_enable(scan_en),
        .gated_clk  (divide_clock)
    );

    // The divider can return -0 for a zero distance or barycentric, so every
    // sign is cleared here and values are compared as unsigned integers.
    always_ff @(posedge divide_clock) begin
      t <= div_t[30:0];
      u <= div_u[30:0];
      v <= div_v[30:0];
    end

    assign queue_t[i] = t;
    assign queue_u[i] = u;
    assign queue_v[i] = v;

    // hold the micromap state
    clock_gate u_lookup_gate (
        .clk        (clk),
        .enable     (lookup_select),
        .test_enable(scan_en),
        .gated_clk  (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
      state <= omm_lookup_state;
    end

    assign queue_state[i] = state;

    // track the ray's closest t
    clock_gate u_closest_gate (
        .clk        (clk),
        .enable     (push_select || forward_select),
        .test_enable(scan_en),
        .gated_clk  (closest_clock)
    );

    always_ff @(posedge closest_clock) begin
      if (push_select) begin
        closest <= candidate_closest;
      end else begin
        closest <= fwd_t_int;
      end
    end

    assign queue_closest[i] = closest;

    always_ff @(posedge clk) begin
      if (!rst) begin
        queue_forward_lowers: assert (!forward_select || fwd_t_int < closest);
      end
    end
  end

  // Keep a copy of the head entry. Each cycle it takes either the head's own next
  // value or, when the head leaves, the next value of the entry behind it. Both
  // include the writes of this cycle: a push, a division, a micromap state and a
  // forward.
  assign queue_behind = queue_read + 2'd1;

  assign head_push = cand_valid && queue_write == queue_read;
  assign head_divide = div_done && queue_divide == queue_read;
  assign head_forward = fwd_valid_int && head.live && head.info.ray == fwd_ray_int;

  always_comb begin
    behind.info = queue_info[queue_behind];
    behind.prim = queue_prim[queue_behind];
    behind.opaque = queue_opaque[queue_behind];
    behind.lookup = queue_lookup[queue_behind];
    behind.t = queue_t[queue_behind];
    behind.u = queue_u[queue_behind];
    behind.v = queue_v[queue_behind];
    behind.state = queue_state[queue_behind];
    behind.closest = queue_closest[queue_behind];
    behind.live = queue_live[queue_behind];
    behind.divided = queue_divided[queue_behind];
    behind.looked = queue_looked[queue_behind];
  end

  assign behind_push = cand_valid && queue_write == queue_behind;
  assign behind_divide = div_done && queue_divide == queue_behind;
  assign behind_look = lookup_arrives && lookup_arrive_index == queue_behind;
  assign behind_forward = fwd_valid_int && behind.live && behind.info.ray == fwd_ray_int;

  always_comb begin
    head_stay = head;
    if (head_push) begin
      head_stay.info = cand.info;
      head_stay.prim = cand.prim_id;
      head_stay.opaque = cand.opaque;
      head_stay.lookup = candidate_lookup;
      head_stay.closest = candidate_closest;
      head_stay.live = 1'b1;
      head_stay.divided = 1'b0;
      head_stay.looked = 1'b0;
    end else begin
      if (head_forward) begin
        head_stay.closest = fwd_t_int;
      end
      if (head_divide) begin
        head_stay.divided = 1'b1;
      end
      if (head_lookup_now) begin
        head_stay.looked = 1'b1;
      end
    end
    if (head_divide) begin
      head_stay.t = div_t[30:0];
      head_stay.u = div_u[30:0];
      head_stay.v = div_v[30:0];
    end
    if (head_lookup_now) begin
      head_stay.state = omm_lookup_state;
    end
  end

  always_comb begin
    head_move = behind;
    if (behind_push) begin
      head_move.info = cand.info;
      head_move.prim = cand.prim_id;
      head_move.opaque = cand.opaque;
      head_move.lookup = candidate_lookup;
      head_move.closest = candidate_closest;
      head_move.live = 1'b1;
      head_move.divided = 1'b0;
      head_move.looked = 1'b0;
    end else begin
      if (behind_forward) begin
        head_move.closest = fwd_t_int;
      end
      if (behind_divide) begin
        head_move.divided = 1'b1;
      end
      if (behind_look) begin
        head_move.looked = 1'b1;
      end
    end
    if (behind_divide) begin
      head_move.t = div_t[30:0];
      head_move.u = div_u[30:0];
      head_move.v = div_v[30:0];
    end
    if (behind_look) begin
      head_move.state = omm_lookup_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head.live <= 1'b0;
      head.divided <= 1'b0;
      head.looked <= 1'b0;
    end else begin
      head.live <= exit ? head_move.live : head_stay.live;
      head.divided <= exit ? head_move.divided : head_stay.divided;
      head.looked <= exit ? head_move.looked : head_stay.looked;
    end
  end

  always_ff @(posedge clk) begin
    head.info <= exit ? head_move.info : head_stay.info;
    head.prim <= exit ? head_move.prim : head_stay.prim;
    head.opaque <= exit ? head_move.opaque : head_stay.opaque;
    head.lookup <= exit ? head_move.lookup : head_stay.lookup;
    head.t <= exit ? head_move.t : head_stay.t;
    head.u <= exit ? head_move.u : head_stay.u;
    head.v <= exit ? head_move.v : head_stay.v;
    head.state <= exit ? head_move.state : head_stay.state;
    head.closest <= exit ? head_move.closest : head_stay.closest;
  end

  // route the head candidate
  assign head_info = head.info;
  assign head_ray = head.info.ray;
  assign head_lookup_now = lookup_arrives && lookup_arrive_index == queue_read;
  assign head_state = head.looked ? head.state : omm_lookup_state;

  // The head is ready once it is live and divided, and has its micromap state or
  // needs none. The flag is registered from the head's next value, so that the
  // route, the park's hold and the result pick start from a flip-flop.
  assign head_ready_stay = head_stay.live && head_stay.divided && (!head_stay.lookup || head_stay.looked
      || (lookup_pending[LOOKUP_STAGES-2] && lookup_index[LOOKUP_STAGES-2] == queue_read));
  assign head_ready_move = head_move.live && head_move.divided && (!head_move.lookup || head_move.looked
      || (lookup_pending[LOOKUP_STAGES-2] && lookup_index[LOOKUP_STAGES-2] == queue_behind));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= exit ? head_ready_move : head_ready_stay;
    end
  end

  // Route the head for each of the four micromap states, from registers alone, so
  // that the decoder's answer, which arrives in the cycle it is used, only picks
  // among finished routes and exits.
  assign commit_free = !commit_valid || commit_slot;
  assign result_space = result_count <= 4'(RESULT_SHARED_LIMIT);

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      route_commit_by[state] = 1'b0;
      route_anyhit_by[state] = 1'b0;
      route_transparent_by[state] = 1'b0;
      route_unknown_by[state] = 1'b0;
      if (head_info.flags.force_opaque) begin
        route_commit_by[state] = 1'b1;
      end else if (head.lookup) begin
        if (2'(state) == OMM_TRANSPARENT) begin
          route_transparent_by[state] = 1'b1;
        end else if (2'(state) == OMM_OPAQUE) begin
          route_commit_by[state] = !head_info.flags.force_non_opaque;
          route_anyhit_by[state] = head_info.flags.force_non_opaque;
        end else begin
          route_anyhit_by[state] = 1'b1;
          route_unknown_by[state] = 1'b1;
        end
      end else if (head.opaque && !head_info.flags.force_non_opaque) begin
        route_commit_by[state] = 1'b1;
      end else begin
        route_anyhit_by[state] = 1'b1;
      end
      exit_by[state] = head_ready && !(route_commit_by[state] && !commit_free)
          && !(route_transparent_by[state] && !result_space);
      exit_commit_by[state] = exit_by[state] && route_commit_by[state];
      exit_anyhit_by[state] = exit_by[state] && route_anyhit_by[state];
      exit_transparent_by[state] = exit_by[state] && route_transparent_by[state];
    end
  end

  assign route_unknown = route_unknown_by[head_state];
  assign exit = exit_by[head_state];
  assign exit_commit = exit_commit_by[head_state];
  assign exit_anyhit = exit_anyhit_by[head_state];
  assign exit_transparent = exit_transparent_by[head_state];

  // Compare against the closest t, bypassing this cycle's commit. Both compares are
  // formed from registers and the forward's ray match picks one.
  assign head_forward_now = fwd_valid_int && fwd_ray_int == head_ray;
  assign head_closest = head_forward_now ? fwd_t_int : head.closest;
  assign head_closer_forward = head.t < fwd_t_int;
  assign head_closer_held = head.t < head.closest;
  assign head_closer = head_forward_now ? head_closer_forward : head_closer_held;
  assign accept_forward_now = fwd_valid_int && fwd_ray_int == accept_ray;
  assign accept_closer_forward = accept_t < fwd_t_int;
  assign accept_closer_held = accept_t < accept_closest;
  assign accept_closer = accept_forward_now ? accept_closer_forward : accept_closer_held;

  // Hold accepted candidates back for a cycle when the head will be ready
  // next cycle, so that an opaque candidate never waits two slots.
  assign head_ready_soon = (head_divide && !head.lookup)
      || (lookup_pending[LOOKUP_STAGES-2] && lookup_index[LOOKUP_STAGES-2] == queue_read);

  // load the commit register, opaque candidates first
  assign accept_take = !head_ready && !head_ready_soon && commit_free;
  assign commit_load = exit_commit || (accept_valid && accept_take);

  clock_gate u_commit_gate (
      .clk        (clk),
      .enable     (commit_load),
      .test_enable(scan_en),
      .gated_clk  (commit_clock)
  );

  assign commit_closer_in = exit_commit ? head_closer : accept_closer;

  // Kept, so that synthesis does not merge commit_ray and commit_t with the
  // forward registers, which take the same values
  (* keep *)
  always_ff @(posedge commit_clock) begin
    if (exit_commit) begin
      commit_closer <= head_closer;
      commit_ray <= head_ray;
      commit_t <= head.t;
      commit_u <= head.u;
      commit_v <= head.v;
      commit_prim <= head.prim;
      commit_cookie <= head_info.cookie;
      commit_anyhit <= 1'b0;
      commit_end <= 1'b0;
      commit_index <= head_info.park_index;
    end else begin
      commit_closer <= accept_closer;
      commit_ray <= accept_ray;
      commit_t <= accept_t;
      commit_u <= accept_u;
      commit_v <= accept_v;
      commit_prim <= accept_prim;
      commit_cookie <= accept_cookie;
      commit_anyhit <= 1'b1;
      commit_end <= accept_end;
      commit_index <= accept_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else if (commit_load) begin
      commit_valid <= 1'b1;
    end else if (commit_slot) begin
      commit_valid <= 1'b0;
    end
  end

  // Write the record and forward in the commit slot. The write and the forward
  // leave registers of their own, which take the commit register's ray and t as it
  // loads, and the write flag one cycle ahead from the next cycle's slot.
  assign commit_now = commit_valid && commit_slot;
  assign write_next = commit_slot_next && (commit_load ? commit_closer_in : (commit_valid && !commit_slot && commit_closer));

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_write <= 1'b0;
      fwd_valid <= 1'b0;
      fwd_valid_int <= 1'b0;
    end else begin
      rec_write <= write_next;
      fwd_valid <= write_next;
      fwd_valid_int <= write_next;
    end
  end

  (* keep *)
  always_ff @(posedge commit_clock) begin
    if (exit_commit) begin
      fwd_ray <= head_ray;
      fwd_t_port <= head.t;
      fwd_ray_int <= head_ray;
      fwd_t_int <= head.t;
    end else begin
      fwd_ray <= accept_ray;
      fwd_t_port <= accept_t;
      fwd_ray_int <= accept_ray;
      fwd_t_int <= accept_t;
    end
  end

  assign commit_write = fwd_valid_int;
  assign rec_write_ray = commit_ray;
  assign rec_write_data = {1'b0, commit_v, 1'b0, commit_u, commit_prim, 1'b0, commit_t};
  assign fwd_t = {1'b0, fwd_t_port};

  // any-hit park
  assign park_result_take = !head_ready && result_space;

  anyhit_park u_park (
      .clk              (clk),
      .rst              (rst_park),
      .rst_port         (rst_port),
      .scan_en          (scan_en),
      .epoch            (epoch),
      .park_free        (park_free),
      .park_free_index  (park_free_index),
      .park_reserve     (park_reserve),
      .free_miss_valid  (miss_valid && miss_info.park_reserved),
      .free_miss_index  (miss_info.park_index),
      .free_route_valid ((exit_commit || exit_transparent) && head_info.park_reserved),
      .free_route_index (head_info.park_index),
      .free_commit_valid(commit_now && commit_anyhit),
      .free_commit_index(commit_index),
      .fill_valid       (exit_anyhit),
      .fill_index       (head_info.park_index),
      .fill_ray         (head_ray),
      .fill_t           (head.t),
      .fill_u           (head.u),
      .fill_v           (head.v),
      .fill_prim        (head.prim),
      .fill_closest     (head_closest),
      .fill_cookie      (head_info.cookie),
      .fwd_valid        (fwd_valid_int),
      .fwd_ray          (fwd_ray_int),
      .fwd_t            (fwd_t_int),
      .hold             (head_ready),
      .accept_valid     (accept_valid),
      .accept_take      (accept_take),
      .accept_index     (accept_index),
      .accept_ray       (accept_ray),
      .accept_t         (accept_t),
      .accept_u         (accept_u),
      .accept_v         (accept_v),
      .accept_prim      (accept_prim),
      .accept_closest   (accept_closest),
      .accept_cookie    (accept_cookie),
      .accept_end       (accept_end),
      .result_valid     (park_result_valid),
      .result_take      (park_result_take),
      .result_ray       (park_result_ray),
      .result_cookie    (park_result_cookie),
      .result_outcome   (park_result_outcome),
      .result_end       (park_result_end),
      .result_slot_request(result_slot_request),
      .result_slot_held (result_slot_held),
      .result_slot_use  (result_slot_use),
      .release_ray      (release_ray),
      .release_busy     (release_busy),
      .shd_ahit_valid   (shd_ahit_valid),
      .shd_ahit_ready   (shd_ahit_ready),
      .shd_ahit_data    (shd_ahit_data),
      .shd_ahres_valid  (shd_ahres_valid),
      .shd_ahres_ready  (shd_ahres_ready),
      .shd_ahres_data   (shd_ahres_data),
      .count_request    (park_count_request),
      .count_drop       (park_count_drop)
  );

  // give the command's result slot back as the candidate parks
  always_ff @(posedge clk) begin
    if (rst) begin
      result_slot_return <= 1'b0;
    end else begin
      result_slot_return <= exit_anyhit;
    end
  end

  // pick the result that can wait
  assign shared_push = exit_transparent || (park_result_valid && park_result_take);

  always_comb begin
    if (exit_transparent) begin
      shared_ray = head_ray;
      shared_cookie = head_info.cookie;
      shared_outcome = OUT_MISS;
      shared_end = 1'b0;
      shared_anyhit = 1'b0;
    end else begin
      shared_ray = park_result_ray;
      shared_cookie = park_result_cookie;
      shared_outcome = park_result_outcome;
      shared_end = park_result_end;
      shared_anyhit = 1'b1;
    end
  end

  // buffer results, the miss first, then the commit, then the shared one
  assign commit_position = result_write + 3'(miss_valid);
  assign shared_position = commit_position + 3'(commit_now);
  assign push_count = 2'(miss_valid) + 2'(commit_now) + 2'(shared_push);
  assign result_pop = result_count != '0;
  assign result_count_next = result_count + 4'(push_count) - 4'(result_pop);

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : result
    logic [7:0] ray;
    logic [9:0] cookie;
    logic [1:0] outcome;
    logic       search_end;
    logic       anyhit;
    logic       miss_select;
    logic       commit_select;
    logic       shared_select;
    logic       write_clock;

    assign miss_select = miss_valid && result_write == 3'(i);
    assign commit_select = commit_now && commit_position == 3'(i);
    assign shared_select = shared_push && shared_position == 3'(i);

    clock_gate u_write_gate (
        .clk        (clk),
        .enable     (miss_select || commit_select || shared_select),
        .test_enable(scan_en),
        .gated_clk  (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (miss_select) begin
        ray <= miss_info.ray;
        cookie <= miss_info.cookie;
        outcome <= OUT_MISS;
        search_end <= 1'b0;
        anyhit <= 1'b0;
      end else if (commit_select) begin
        ray <= commit_ray;
        cookie <= commit_cookie;
        outcome <= commit_closer ? OUT_COMMITTED : OUT_NOT_CLOSER;
        search_end <= commit_end;
        anyhit <= commit_anyhit;
      end else begin
        ray <= shared_ray;
        cookie <= shared_cookie;
        outcome <= shared_outcome;
        search_end <= shared_end;
        anyhit <= shared_anyhit;
      end
    end

    assign result_ray[i] = ray;
    assign result_cookie[i] = cookie;
    assign result_outcome[i] = outcome;
    assign result_end[i] = search_end;
    assign result_anyhit[i] = anyhit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
    end else begin
      result_write <= result_write + 3'(push_count);
      result_read <= result_read + 3'(result_pop);
      result_count <= result_count_next;
    end
  end

  // send one result a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_pop;
    end
  end

  always_ff @(posedge clk) begin
    res.kind <= RES_TRIANGLE;
    res.ray <= result_ray[result_read];
    res.cookie <= result_cookie[result_read];
    res.payload <= {39'd0, result_anyhit[result_read], result_end[result_read], result_outcome[result_read]};
  end

  // count events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_commit <= 1'b0;
      count_omm_unknown <= 1'b0;
      count_ahit_request <= 1'b0;
      count_ahit_drop <= 1'b0;
    end else begin
      count_commit <= commit_write;
      count_omm_unknown <= exit_anyhit && route_unknown;
      count_ahit_request <= park_count_request;
      count_ahit_drop <= park_count_drop;
    end
  end

  // remember the last slot's commit for the check below
  logic        last_slot_write;
  logic [7:0]  last_slot_ray;
  logic [30:0] last_slot_t;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_slot_write <= 1'b0;
    end else if (commit_slot) begin
      last_slot_write <= commit_write;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_slot) begin
      last_slot_ray <= commit_ray;
      last_slot_t <= commit_t;
    end
  end

  // check ordering and capacity, the forward registers and the head copy
  always_ff @(posedge clk) begin
    if (!rst) begin
      closer_than_last_slot: assert (!(commit_write && last_slot_write && commit_ray == last_slot_ray) || commit_t < last_slot_t);
      candidate_forward_lowers: assert (!(cand_valid && fwd_valid_int && fwd_ray_int == cand.info.ray) || fwd_t_int < cand.closest_t[30:0]);
      queue_not_full: assert (!cand_valid || !queue_live[queue_write]);
      division_expected: assert (!div_done || (queue_live[queue_divide] && !queue_divided[queue_divide]));
      lookup_on_time: assert (omm_lookup_done == lookup_arrives);
      anyhit_reserved: assert (!exit_anyhit || head_info.park_reserved);
      result_not_full: assert (result_count_next <= 4'(RESULT_DEPTH));
      write_registered: assert (fwd_valid == (commit_valid && commit_slot && commit_closer) && rec_write == fwd_valid
          && fwd_valid_int == fwd_valid);
      // The commit and forward registers have no reset and load together, so they
      // are compared only once a load has made them valid.
      forward_registered: assert (!(commit_valid || fwd_valid_int) || (fwd_ray == commit_ray
          && fwd_t_port == commit_t && fwd_ray_int == commit_ray && fwd_t_int == commit_t));
      head_live_copy: assert (head.live == queue_live[queue_read]);
      head_ready_registered: assert (head_ready == (head.live && head.divided
          && (!head.lookup || head.looked || head_lookup_now)));
      head_copy: assert (!head.live || (head.info == queue_info[queue_read] && head.prim == queue_prim[queue_read]
          && head.opaque == queue_opaque[queue_read] && head.lookup == queue_lookup[queue_read]
          && head.closest == queue_closest[queue_read] && head.divided == queue_divided[queue_read]
          && head.looked == queue_looked[queue_read]));
      head_division_copy: assert (!head.live || !head.divided || (head.t == queue_t[queue_read]
          && head.u == queue_u[queue_read] && head.v == queue_v[queue_read]));
      head_state_copy: assert (!head.live || !head.looked || head.state == queue_state[queue_read]);
    end
  end

endmodule
