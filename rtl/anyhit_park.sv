// Any-hit park

module anyhit_park
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_port,
    input  logic         scan_en,
    input  logic [2:0]   epoch,

    output logic         park_free,
    output logic [4:0]   park_free_index,
    input  logic         park_reserve,

    input  logic         free_miss_valid,
    input  logic [4:0]   free_miss_index,
    input  logic         free_route_valid,
    input  logic [4:0]   free_route_index,
    input  logic         free_commit_valid,
    input  logic [4:0]   free_commit_index,

    input  logic         fill_valid,
    input  logic [4:0]   fill_index,
    input  logic [7:0]   fill_ray,
    input  logic [30:0]  fill_t,
    input  logic [30:0]  fill_u,
    input  logic [30:0]  fill_v,
    input  logic [31:0]  fill_prim,
    input  logic [30:0]  fill_closest,
    input  logic [9:0]   fill_cookie,

    input  logic         fwd_valid,
    input  logic [7:0]   fwd_ray,
    input  logic [30:0]  fwd_t,

    input  logic         hold,

    output logic         accept_valid,
    input  logic         accept_take,
    output logic [4:0]   accept_index,
    output logic [7:0]   accept_ray,
    output logic [30:0]  accept_t,
    output logic [30:0]  accept_u,
    output logic [30:0]  accept_v,
    output logic [31:0]  accept_prim,
    output logic [30:0]  accept_closest,
    output logic [9:0]   accept_cookie,
    output logic         accept_end,

    output logic         result_valid,
    input  logic         result_take,
    output logic [7:0]   result_ray,
    output logic [9:0]   result_cookie,
    output logic [1:0]   result_outcome,
    output logic         result_end,

    output logic         result_slot_request,
    input  logic         result_slot_held,
    output logic         result_slot_use,

    input  logic [7:0]   release_ray,
    output logic         release_busy,

    output logic         shd_ahit_valid,
    input  logic         shd_ahit_ready,
    output logic [135:0] shd_ahit_data,
    input  logic         shd_ahres_valid,
    output logic         shd_ahres_ready,
    input  logic [12:0]  shd_ahres_data,

    output logic         count_request,
    output logic         count_drop
);

  localparam int ENTRIES = PARK_ENTRIES;

  // entry states
  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] RESERVED  = 3'd1;
  localparam logic [2:0] PARKED    = 3'd2;
  localparam logic [2:0] SENT      = 3'd3;
  localparam logic [2:0] CANCELLED = 3'd4;
  localparam logic [2:0] DISCARDED = 3'd5;
  localparam logic [2:0] ANSWERED  = 3'd6;

  // count the set bits of a vector with an adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] level1 [16];
    logic [2:0] level2 [8];
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 16; i++) begin
      level1[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = 3'(level1[2*i]) + 3'(level1[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = 4'(level2[2*i]) + 4'(level2[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = 5'(level3[2*i]) + 5'(level3[2*i+1]);
    end
    return 6'(level4[0]) + 6'(level4[1]);
  endfunction

  // count the set bits of each group of four
  function automatic logic [23:0] count_quarters(input logic [31:0] bits);
    logic [23:0] counts;
    for (int i = 0; i < 8; i++) begin
      counts[3*i +: 3] = 3'(bits[4*i]) + 3'(bits[4*i+1]) + 3'(bits[4*i+2]) + 3'(bits[4*i+3]);
    end
    return counts;
  endfunction

  // add the group counts
  function automatic logic [5:0] add_quarters(input logic [23:0] counts);
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 4; i++) begin
      level3[i] = 4'(counts[6*i +: 3]) + 4'(counts[6*i+3 +: 3]);
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = 5'(level3[2*i]) + 5'(level3[2*i+1]);
    end
    return 6'(level4[0]) + 6'(level4[1]);
  endfunction

  // lowest set bit as an index: the bit is isolated with an adder and encoded with
  // OR trees, so the depth is logarithmic rather than a chain over the entries
  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [31:0] lowest;
    logic [4:0]  index;
    lowest = bits & (~bits + 32'd1);
    index = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      index = index | ({5{lowest[k]}} & 5'(k));
    end
    return index;
  endfunction

  // index of a one-hot vector
  function automatic logic [4:0] one_index(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      index = index | ({5{bits[k]}} & 5'(k));
    end
    return index;
  endfunction

  // entry storage
  logic [2:0]  entry_state    [ENTRIES];
  logic [7:0]  entry_ray      [ENTRIES];
  logic [30:0] entry_t        [ENTRIES];
  logic [30:0] entry_u        [ENTRIES];
  logic [30:0] entry_v        [ENTRIES];
  logic [31:0] entry_prim     [ENTRIES];
  logic [9:0]  entry_cookie   [ENTRIES];
  logic [4:0]  entry_ticket   [ENTRIES];
  logic [30:0] entry_closest  [ENTRIES];
  logic [4:0]  entry_position [ENTRIES];

  // state vectors
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_reserved;
  logic [ENTRIES-1:0] is_parked;
  logic [ENTRIES-1:0] is_sent;
  logic [ENTRIES-1:0] is_cancelled;
  logic [ENTRIES-1:0] is_discarded;
  logic [ENTRIES-1:0] is_answered;
  logic [ENTRIES-1:0] is_ordered;
  logic [ENTRIES-1:0] is_holder;
  logic [ENTRIES-1:0] is_known;

  // events
  logic [ENTRIES-1:0] reserve_select;
  logic [ENTRIES-1:0] fill_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] send_select;
  logic [ENTRIES-1:0] answer_select;
  logic [ENTRIES-1:0] end_select;
  logic [ENTRIES-1:0] decrement_select;
  logic [ENTRIES-1:0] forward_select;

  // fill position
  logic [ENTRIES-1:0] fill_match;
  logic               fill_match_clock;
  logic               fill_held;
  logic [4:0]         fill_held_index;
  logic [23:0]        fill_count_held;
  logic [ENTRIES-1:0] fill_pending;
  logic [5:0]         fill_count;
  logic [4:0]         fill_position;
  logic               fill_position_zero;
  logic [ENTRIES-1:0] position_zero;

  // reservations
  logic [5:0]         reserved_count;
  logic [5:0]         send_used;
  logic [6:0]         budget_used;
  logic [6:0]         budget_used_next;
  logic [6:0]         budget_other;
  logic [ENTRIES-1:0] free_without_current;
  logic               offer_free;
  logic [4:0]         offer_free_index;
  logic               offer_taken;
  logic [4:0]         offer_taken_index;
  logic               park_free_next;
  logic [4:0]         park_free_index_next;

  // request and response registers of the ports, and the release check
  logic [ENTRIES-1:0] release_match;
  logic               request_valid;
  logic               request_valid_next;
  logic               response_ready;

  // send order
  logic [5:0]         send_write;
  logic [5:0]         send_read;
  logic               send_pending;
  logic               send_pending_next;
  logic               send_found;
  logic               send_stale;
  logic               send_allowed;
  logic               send_go;
  logic               send_advance;
  logic [ENTRIES-1:0] send_head;
  logic [ENTRIES-1:0] send_at_read;
  logic [ENTRIES-1:0] send_at_read_next;
  logic [4:0]         send_read_step;
  logic               fill_at_read;
  logic               fill_at_step;

  // response boundary register
  logic               response_valid;
  logic [12:0]        response_data;
  logic               response_valid_next;
  logic               response_clock;
  logic [7:0]         response_ray;
  logic               response_accept;
  logic               response_end;
  logic               response_current;

  // response match, kept in registers
  logic [ENTRIES-1:0] response_match;
  logic [ENTRIES-1:0] response_match_next;
  logic [ENTRIES-1:0] port_match;
  logic               fill_port_match;
  logic               fill_response_match;
  logic               response_current_next;
  logic [ENTRIES-1:0] oldest_waiting;
  logic [ENTRIES-1:0] answerable;
  logic [ENTRIES-1:0] answerable_next;
  logic [ENTRIES-1:0] same_ray_ordered;
  logic               match_go;
  logic               match_found;
  logic               match_cancelled;
  logic               match_end;
  logic               match_drop;

  // response apply, with the matched entry's fields
  logic               apply_valid;
  logic [ENTRIES-1:0] apply_select;
  logic [4:0]         apply_index;
  logic [7:0]         apply_ray;
  logic [30:0]        apply_t;
  logic [30:0]        apply_u;
  logic [30:0]        apply_v;
  logic [31:0]        apply_prim;
  logic [30:0]        apply_closest;
  logic [9:0]         apply_cookie;
  logic               apply_forward;
  logic               apply_closest_clock;
  logic [30:0]        match_closest;
  logic               apply_accept;
  logic               apply_end;
  logic               apply_cancelled;
  logic               apply_clock;
  logic               apply_done;
  logic               apply_to_commit;

  // discarded entries
  logic               discard_any;
  logic               drain_ready;
  logic [ENTRIES-1:0] drain_select;
  logic               drain_valid;
  logic [ENTRIES-1:0] drain_rest;
  logic               drain_go;

  // read ports: the matched entry, the entry to send and the entry to drain
  logic [7:0]         match_ray;
  logic [30:0]        match_t;
  logic [30:0]        match_u;
  logic [30:0]        match_v;
  logic [31:0]        match_prim;
  logic [30:0]        match_closest_held;
  logic [9:0]         match_cookie;
  logic [7:0]         send_ray;
  logic [30:0]        send_t;
  logic [30:0]        send_u;
  logic [30:0]        send_v;
  logic [31:0]        send_prim;
  logic [7:0]         drain_ray;
  logic [9:0]         drain_cookie;

  // request register
  logic               request_clock;

  // decode state vectors
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      is_free[k] = entry_state[k] == FREE;
      is_reserved[k] = entry_state[k] == RESERVED;
      is_parked[k] = entry_state[k] == PARKED;
      is_sent[k] = entry_state[k] == SENT;
      is_cancelled[k] = entry_state[k] == CANCELLED;
      is_discarded[k] = entry_state[k] == DISCARDED;
      is_answered[k] = entry_state[k] == ANSWERED;
    end
  end

  assign is_ordered = is_parked | is_sent | is_cancelled;
  assign is_holder = is_parked | is_sent | is_answered;
  assign is_known = ~is_free & ~is_reserved;

  // Offer the lowest free entry, a cycle ahead. The command port's reservation comes
  // late in the cycle, so the offer is formed both with and without it, and it picks.
  // The budget, send_used plus reserved_count, is kept as a count that reservations,
  // sends, skipped slots and freed reservations step. A fill moves one slot from
  // one term to the other and leaves it unchanged.
  assign reserved_count = count_ones(is_reserved);
  assign send_used = send_write - send_read;
  assign budget_other = budget_used + 7'(park_reserve) - 7'(free_miss_valid) - 7'(free_route_valid);
  assign budget_used_next = send_advance ? budget_other - 7'd1 : budget_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      budget_used <= '0;
    end else begin
      budget_used <= budget_used_next;
    end
  end

  always_comb begin
    free_without_current = is_free;
    free_without_current[park_free_index] = 1'b0;
  end

  assign offer_free = (budget_used < 7'(ENTRIES)) && (is_free != '0);
  assign offer_free_index = lowest_index(is_free);
  assign offer_taken = (budget_used < 7'(ENTRIES - 1)) && (free_without_current != '0);
  assign offer_taken_index = lowest_index(free_without_current);

  assign park_free_next = park_reserve ? offer_taken : offer_free;
  assign park_free_index_next = park_reserve ? offer_taken_index : offer_free_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_free <= 1'b0;
      park_free_index <= '0;
    end else begin
      park_free <= park_free_next;
      park_free_index <= park_free_index_next;
    end
  end

  // decode single-entry events
  always_comb begin
    reserve_select = '0;
    fill_select = '0;
    free_select = '0;
    if (park_reserve) begin
      reserve_select[park_free_index] = 1'b1;
    end
    if (fill_valid) begin
      fill_select[fill_index] = 1'b1;
    end
    if (free_miss_valid) begin
      free_select[free_miss_index] = 1'b1;
    end
    if (free_route_valid) begin
      free_select[free_route_index] = 1'b1;
    end
    if (free_commit_valid) begin
      free_select[free_commit_index] = 1'b1;
    end
    if (apply_done && !apply_to_commit) begin
      free_select = free_select | apply_select;
    end
    if (drain_go) begin
      free_select = free_select | drain_select;
    end
  end

  // Each entry counts the older entries of its ray that still wait for a
  // response, so the oldest has position 0 and responses need no age order.
  // The filled ray's entries are counted in groups of four as the entry fills, and
  // the groups are added in the next cycle. In that cycle the filled entry reads
  // its position from the sum, and its register takes the sum, less one when a
  // response steps the ray's positions.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fill_match[k] = is_ordered[k] && entry_ray[k] == fill_ray;
    end
  end

  clock_gate u_fill_match_gate (
      .clk        (clk),
      .enable     (fill_valid),
      .test_enable(scan_en),
      .gated_clk  (fill_match_clock)
  );

  always_ff @(posedge fill_match_clock) begin
    fill_count_held <= count_quarters(fill_match);
    fill_held_index <= fill_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid;
    end
  end

  assign fill_count = add_quarters(fill_count_held);
  assign fill_position = fill_count[4:0];
  assign fill_position_zero = fill_count_held == '0;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fill_pending[k] = fill_held && fill_held_index == 5'(k);
    end
  end

  // send in park order
  // A discarded entry leaves its slot behind. Its ticket no longer matches once
  // it is refilled, so the stale slot is skipped rather than sent twice.
  // send_pending and each entry's ticket compare with send_read are registers,
  // written as entries fill and as send_read steps.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      send_head[k] = send_pending && is_parked[k] && send_at_read[k];
    end
  end

  assign send_found = send_head != '0;
  assign send_stale = send_pending && !send_found;
  assign send_allowed = !apply_valid && !discard_any && !match_go && (!request_valid || shd_ahit_ready);
  assign send_go = send_found && send_allowed;
  assign send_advance = send_pending && (!send_found || send_allowed);
  assign send_pending_next = fill_valid || (send_advance ? send_used != 6'd1 : send_pending);

  // Send from send_head directly, which is zero unless send_found is set, so the
  // entries do not wait for the OR of the heads.
  assign send_select = send_allowed ? send_head : '0;

  assign send_read_step = send_read[4:0] + 5'd1;
  assign fill_at_read = send_write[4:0] == send_read[4:0];
  assign fill_at_step = send_write[4:0] == send_read_step;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (fill_select[k]) begin
        send_at_read_next[k] = send_advance ? fill_at_step : fill_at_read;
      end else begin
        send_at_read_next[k] = send_advance ? entry_ticket[k] == send_read_step : send_at_read[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    send_at_read <= send_at_read_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_write <= '0;
      send_read <= '0;
      send_pending <= 1'b0;
    end else begin
      send_pending <= send_pending_next;
      if (fill_valid) begin
        send_write <= send_write + 6'd1;
      end
      if (send_advance) begin
        send_read <= send_read + 6'd1;
      end
    end
  end

  // register responses at the boundary
  clock_gate u_response_gate (
      .clk        (clk),
      .enable     (response_ready),
      .test_enable(scan_en),
      .gated_clk  (response_clock)
  );

  // The epoch check is made as the response lands. The epoch steps only as a reset
  // ends, and that reset has cleared any response held here.
  always_ff @(posedge response_clock) begin
    response_data <= shd_ahres_data;
    response_current <= shd_ahres_data[12:10] == epoch;
  end

  assign response_valid_next = (shd_ahres_valid && response_ready) || (response_valid && !match_go);

  // Kept, so that synthesis does not merge response_ready with the port's copy below
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      response_ready <= !response_valid_next;
    end
  end

  // The port's ready is a copy that drives nothing else, so it can sit by its pin. It
  // also clears from rst_port, the synchronizer's reset, one edge before the park.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      shd_ahres_ready <= 1'b0;
    end else begin
      shd_ahres_ready <= !response_valid_next;
    end
  end

  assign response_ray = response_data[7:0];
  assign response_accept = response_data[8];
  assign response_end = response_data[9];

  // match the oldest sent entry of the ray
  // Entries hold no epoch of their own. Only rst steps the epoch and rst
  // clears every entry, so a live entry always belongs to the current epoch.
  //
  // The ray compare of every entry with the held response is a register. An
  // entry's ray changes only as it fills and the held ray only as the boundary
  // register loads, so each bit is formed from whichever of the two is written.
  assign fill_port_match = fill_ray == shd_ahres_data[7:0];
  assign fill_response_match = fill_ray == response_ray;
  assign response_current_next = response_ready ? shd_ahres_data[12:10] == epoch : response_current;

  // The answerable entries are a register as well. While a response waits, only a
  // send can add one, because answers, cancels and position steps happen as a
  // response is matched. A match takes the response and the next one lands two
  // edges later, so the value taken at a matching edge is never used.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      port_match[k] = entry_ray[k] == shd_ahres_data[7:0];
      if (fill_select[k]) begin
        response_match_next[k] = response_ready ? fill_port_match : fill_response_match;
      end else begin
        response_match_next[k] = response_ready ? port_match[k] : response_match[k];
      end
      oldest_waiting[k] = (is_sent[k] || is_cancelled[k]) && position_zero[k];
      answerable_next[k] = (oldest_waiting[k] || (send_select[k] && position_zero[k]))
          && response_match_next[k] && response_current_next;
    end
  end

  always_ff @(posedge clk) begin
    response_match <= response_match_next;
    answerable <= answerable_next;
  end

  // Matching waits while the candidate queue can fill an entry, so that a
  // fill never meets a change to the positions of the same ray. It also waits
  // for a result slot, because a parked candidate gave its own slot back.
  assign match_go = response_valid && !apply_valid && !hold && result_slot_held;
  assign match_found = answerable != '0;
  assign match_cancelled = (answerable & is_cancelled) != '0;
  assign match_drop = match_go && !match_found;
  assign match_end = match_go && match_found && response_end && !match_cancelled;
  assign same_ray_ordered = is_ordered & response_match & ~answerable;
  assign answer_select = match_go ? answerable : '0;
  assign decrement_select = (match_go && match_found) ? same_ray_ordered : '0;

  // cancel or discard the younger entries at an end of search
  assign end_select = same_ray_ordered & (is_parked | is_sent);

  // Hold the matched entry for its apply step, with its fields, which the read port
  // gives in the matching cycle. The closest t follows the ray's forwards while the
  // entry waits, as the entry's own does.
  clock_gate u_apply_gate (
      .clk        (clk),
      .enable     (match_go),
      .test_enable(scan_en),
      .gated_clk  (apply_clock)
  );

  always_ff @(posedge apply_clock) begin
    apply_select <= answerable;
    apply_index <= one_index(answerable);
    apply_accept <= response_accept;
    apply_end <= response_end;
    apply_cancelled <= match_cancelled;
    apply_ray <= match_ray;
    apply_t <= match_t;
    apply_u <= match_u;
    apply_v <= match_v;
    apply_prim <= match_prim;
    apply_cookie <= match_cookie;
  end

  assign match_closest = (fwd_valid && fwd_ray == response_ray) ? fwd_t : match_closest_held;
  assign apply_forward = fwd_valid && apply_valid && fwd_ray == apply_ray;

  clock_gate u_apply_closest_gate (
      .clk        (clk),
      .enable     (match_go || apply_forward),
      .test_enable(scan_en),
      .gated_clk  (apply_closest_clock)
  );

  always_ff @(posedge apply_closest_clock) begin
    if (match_go) begin
      apply_closest <= match_closest;
    end else begin
      apply_closest <= fwd_t;
    end
  end

  assign apply_to_commit = apply_accept && !apply_cancelled;
  assign apply_done = apply_valid && (apply_to_commit ? accept_take : result_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else if (match_go) begin
      apply_valid <= match_found;
    end else if (apply_done) begin
      apply_valid <= 1'b0;
    end
  end

  // drain discarded entries, each on a result slot of its own
  // Pick the entry to drain a cycle ahead, into registers, among the entries that
  // are discarded and not drained in this cycle. A discarded entry leaves only by its
  // drain, so the pick is still discarded when it is used, and the drains may go in
  // any order. An entry discarded in this cycle is picked from the next.
  assign discard_any = is_discarded != '0;
  assign drain_rest = is_discarded & ~drain_select;
  assign drain_ready = drain_valid && result_slot_held && !match_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_select <= '0;
    end else if (drain_go) begin
      drain_valid <= drain_rest != '0;
      drain_select <= drain_rest & (~drain_rest + 32'd1);
    end else begin
      drain_valid <= discard_any;
      drain_select <= is_discarded & (~is_discarded + 32'd1);
    end
  end
  assign drain_go = !apply_valid && drain_ready && result_take;

  // ask for a result slot while an entry can still give a result
  assign result_slot_request = response_valid || (is_known != '0);
  assign result_slot_use = (match_go && match_found) || drain_go;

  // Read the matched entry, the entry to send and the entry to drain, each through a
  // multiplexer of its own, so that no read waits for the others' arbitration. The
  // selects are one-hot or zero.
  always_comb begin
    match_ray = '0;
    match_t = '0;
    match_u = '0;
    match_v = '0;
    match_prim = '0;
    match_closest_held = '0;
    match_cookie = '0;
    send_ray = '0;
    send_t = '0;
    send_u = '0;
    send_v = '0;
    send_prim = '0;
    drain_ray = '0;
    drain_cookie = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      match_ray = match_ray | ({8{answerable[k]}} & entry_ray[k]);
      match_t = match_t | ({31{answerable[k]}} & entry_t[k]);
      match_u = match_u | ({31{answerable[k]}} & entry_u[k]);
      match_v = match_v | ({31{answerable[k]}} & entry_v[k]);
      match_prim = match_prim | ({32{answerable[k]}} & entry_prim[k]);
      match_closest_held = match_closest_held | ({31{answerable[k]}} & entry_closest[k]);
      match_cookie = match_cookie | ({10{answerable[k]}} & entry_cookie[k]);
      send_ray = send_ray | ({8{send_head[k]}} & entry_ray[k]);
      send_t = send_t | ({31{send_head[k]}} & entry_t[k]);
      send_u = send_u | ({31{send_head[k]}} & entry_u[k]);
      send_v = send_v | ({31{send_head[k]}} & entry_v[k]);
      send_prim = send_prim | ({32{send_head[k]}} & entry_prim[k]);
      drain_ray = drain_ray | ({8{drain_select[k]}} & entry_ray[k]);
      drain_cookie = drain_cookie | ({10{drain_select[k]}} & entry_cookie[k]);
    end
  end

  // accepted candidate to the commit stage
  assign accept_valid = apply_valid && apply_to_commit;
  assign accept_index = apply_index;
  assign accept_ray = apply_ray;
  assign accept_t = apply_t;
  assign accept_u = apply_u;
  assign accept_v = apply_v;
  assign accept_prim = apply_prim;
  assign accept_closest = apply_closest;
  assign accept_cookie = apply_cookie;
  assign accept_end = apply_end;

  // ignored, cancelled and discarded outcomes
  assign result_valid = apply_valid ? !apply_to_commit : drain_ready;
  assign result_ray = apply_valid ? apply_ray : drain_ray;
  assign result_cookie = apply_valid ? apply_cookie : drain_cookie;
  assign result_outcome = (apply_valid && !apply_cancelled) ? OUT_NOT_CLOSER : OUT_DISCARDED;
  assign result_end = apply_valid && apply_end;

  // request register
  clock_gate u_request_gate (
      .clk        (clk),
      .enable     (send_go),
      .test_enable(scan_en),
      .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    shd_ahit_data <= {send_prim, epoch[2], send_v, epoch[1], send_u, epoch[0], send_t, send_ray};
  end

  assign request_valid_next = send_go || (request_valid && !shd_ahit_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
    end
  end

  // The port's valid is a copy that drives nothing else, so it can sit by its pin. It
  // clears at the first edge of a reset, one edge before the park itself.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      shd_ahit_valid <= 1'b0;
    end else begin
      shd_ahit_valid <= request_valid_next;
    end
  end

  // count sent requests and dropped responses
  always_ff @(posedge clk) begin
    if (rst) begin
      count_request <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      count_request <= request_valid && shd_ahit_ready;
      count_drop <= match_drop;
    end
  end

  // Find the released ray in every entry that knows its ray. The flag is registered:
  // the command port reads it a cycle after it presents the ray, and the entries of a
  // ray being released can only leave in that time, since all its tests have ended.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      release_match[k] = is_known[k] && entry_ray[k] == release_ray;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_busy <= 1'b0;
    end else begin
      release_busy <= release_match != '0;
    end
  end

  // lower the held closest t of the forwarded ray
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      forward_select[k] = fwd_valid && is_holder[k] && entry_ray[k] == fwd_ray;
    end
  end

  // entries
  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic [7:0]  ray;
    logic [30:0] t;
    logic [30:0] u;
    logic [30:0] v;
    logic [31:0] prim;
    logic [9:0]  cookie;
    logic [4:0]  ticket;
    logic [30:0] closest;
    logic [4:0]  position;
    logic        fill_clock;
    logic        closest_clock;
    logic        position_clock;
    logic [2:0]  state_events;
    logic [2:0]  state_end;
    logic [2:0]  state_next;

    // Step the entry state. A reservation takes a free entry, and no other event
    // touches a free entry, so the reservation, which comes late from the command
    // port, is applied last. The state that an end of search gives follows from the
    // entry's own state, so the late match_end only picks it.
    always_comb begin
      state_events = entry_state[k];
      if (fill_select[k]) begin
        state_events = PARKED;
      end
      if (send_select[k]) begin
        state_events = SENT;
      end
      if (answer_select[k]) begin
        state_events = ANSWERED;
      end
      state_end = is_sent[k] ? CANCELLED : DISCARDED;
      state_next = (match_end && end_select[k]) ? state_end : state_events;
      if (free_select[k]) begin
        state_next = FREE;
      end
      if (reserve_select[k]) begin
        state_next = RESERVED;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_state[k] <= FREE;
      end else begin
        entry_state[k] <= state_next;
      end
    end

    // write the candidate
    clock_gate u_fill_gate (
        .clk        (clk),
        .enable     (fill_select[k]),
        .test_enable(scan_en),
        .gated_clk  (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      ray <= fill_ray;
      t <= fill_t;
      u <= fill_u;
      v <= fill_v;
      prim <= fill_prim;
      cookie <= fill_cookie;
      ticket <= send_write[4:0];
    end

    assign entry_ray[k] = ray;
    assign entry_t[k] = t;
    assign entry_u[k] = u;
    assign entry_v[k] = v;
    assign entry_prim[k] = prim;
    assign entry_cookie[k] = cookie;
    assign entry_ticket[k] = ticket;

    // track the ray's closest t
    clock_gate u_closest_gate (
        .clk        (clk),
        .enable     (fill_select[k] || forward_select[k]),
        .test_enable(scan_en),
        .gated_clk  (closest_clock)
    );

    always_ff @(posedge closest_clock) begin
      if (fill_select[k]) begin
        closest <= fill_closest;
      end else begin
        closest <= fwd_t;
      end
    end

    assign entry_closest[k] = closest;

    // track the place among the ray's entries
    clock_gate u_position_gate (
        .clk        (clk),
        .enable     (fill_pending[k] || decrement_select[k]),
        .test_enable(scan_en),
        .gated_clk  (position_clock)
    );

    always_ff @(posedge position_clock) begin
      if (fill_pending[k]) begin
        position <= decrement_select[k] ? fill_position - 5'd1 : fill_position;
      end else begin
        position <= position - 5'd1;
      end
    end

    assign entry_position[k] = fill_pending[k] ? fill_position : position;
    assign position_zero[k] = fill_pending[k] ? fill_position_zero : position == '0;

    // check the entry events and the registered compares
    always_ff @(posedge clk) begin
      if (!rst) begin
        response_match_kept: assert (!is_known[k] || response_match[k] == (ray == response_ray));
        answerable_kept: assert (!response_valid || answerable[k] == ((is_sent[k] || is_cancelled[k])
            && entry_position[k] == '0 && ray == response_ray && response_current));
        ticket_at_read_kept: assert (!is_parked[k] || send_at_read[k] == (ticket == send_read[4:0]));
        reserve_free_entry: assert (!reserve_select[k] || is_free[k]);
        fill_reserved_entry: assert (!fill_select[k] || is_reserved[k]);
        forward_only_lowers: assert (!forward_select[k] || fwd_t < closest);
      end
    end
  end

  // check the reservation and send budget
  always_ff @(posedge clk) begin
    if (!rst) begin
      reserve_offered: assert (!park_reserve || park_free);
      free_miss_reserved: assert (!free_miss_valid || entry_state[free_miss_index] == RESERVED);
      free_route_reserved: assert (!free_route_valid || entry_state[free_route_index] == RESERVED);
      free_commit_answered: assert (!free_commit_valid || entry_state[free_commit_index] == ANSWERED);
      send_slots_bounded: assert (7'(send_used) + 7'(reserved_count) <= 7'(ENTRIES));
      budget_kept: assert (budget_used == 7'(send_used) + 7'(reserved_count));
      send_pending_kept: assert (send_pending == (send_write != send_read));
      send_advance_kept: assert (send_advance == (send_go || send_stale));
      answerable_one_hot: assert (!response_valid || (answerable & (answerable - 32'd1)) == '0);
      drain_pick_discarded: assert (!drain_valid || (drain_select != '0 && (drain_select & (drain_select - 32'd1)) == '0
          && (drain_select & ~is_discarded) == '0));
    end
  end

endmodule
