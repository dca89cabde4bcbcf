// Micromap decoder and cache

module omm_decode
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,

    input  logic         prefetch_valid,
    input  omm_desc_t    prefetch_desc,

    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [39:0]  fill_req_address,

    input  logic         fill_valid,
    input  logic [511:0] fill_data,

    input  logic         lookup_valid,
    input  omm_desc_t    lookup_desc,
    input  logic [31:0]  lookup_u,
    input  logic [31:0]  lookup_v,
    output logic         lookup_done,
    output logic [1:0]   lookup_state,

    input  logic         invalidate,
    output logic         invalidate_busy,

    output logic         count_fill
);

  // A tag key holds the line address, the format and the level.
  localparam int KEY_WIDTH = 44;

  // Each copy of the prefetch key serves the comparators of one tag group.
  localparam int KEY_COPIES = 2;
  localparam int GROUP_TAGS = TAGS / KEY_COPIES;

  // tags
  logic [TAGS-1:0]           tag_valid;
  logic [TAGS-1:0]           tag_decoded;
  logic [TAGS-1:0]           match;
  logic [KEY_WIDTH-1:0]      lookup_key;
  logic [4:0]                victim;

  // prefetch and fill
  logic                      prefetch_held;
  logic [KEY_WIDTH-1:0]      prefetch_key_in;
  logic [KEY_COPIES-1:0][KEY_WIDTH-1:0] prefetch_keys;
  logic                      prefetch_take;
  logic                      prefetch_compare;
  logic                      prefetch_checked;
  logic                      prefetch_missed;
  logic                      allocate_next;
  logic                      allocate;
  logic                      buffer_free;
  logic                      fill_waiting;
  logic                      fill_discard;
  logic                      fill_taken;
  logic [4:0]                fill_tag;
  logic                      fill_run_length;
  logic [2:0]                fill_level;
  logic                      prefetch_clock;
  logic                      fill_clock;

  // expander
  logic                      expand_load;
  logic                      expand_word_valid;
  logic                      expand_word_select;
  logic [255:0]              expand_word_data;
  logic                      expand_word_grant;
  logic                      expand_busy;
  logic                      expand_done;

  // lookup pipeline
  logic [TAGS-1:0]           lookup_hits;
  logic                      lookup_hit;
  logic [4:0]                lookup_tag;
  logic [2:0]                lookup_level;
  logic [3:0]                lookup_column;
  logic [3:0]                lookup_row;
  logic                      lookup_beyond;
  logic                      read_valid;
  logic                      read_hit;
  logic [4:0]                read_tag;
  logic [2:0]                read_level;
  logic [3:0]                read_column;
  logic [3:0]                read_row;
  logic                      read_beyond;
  logic [7:0]                read_index;
  logic                      read_clock;
  logic                      select_valid;
  logic                      select_hit;
  logic [6:0]                select_slot;
  logic [1:0]                select_state;

  // cache port
  logic                      cache_read;
  logic                      cache_enable;
  logic                      cache_write;
  logic [5:0]                cache_address;
  logic [255:0]              cache_read_data;

  // read levels 5 to 7 as 4
  function automatic logic [2:0] clamp_level(input logic [2:0] level);
    return level[2] ? 3'd4 : level;
  endfunction

  // form the keys
  assign lookup_key = {lookup_desc.address, lookup_desc.format, clamp_level(lookup_desc.level)};
  assign prefetch_key_in = {prefetch_desc.address, prefetch_desc.format, clamp_level(prefetch_desc.level)};

  // Share one comparator array. A lookup takes it, and a held prefetch waits for a free cycle.
  for (genvar group = 0; group < KEY_COPIES; group++) begin : g_group
    logic [KEY_WIDTH-1:0] compare_key;

    assign compare_key = lookup_valid ? lookup_key : prefetch_keys[group];
  end

  // store and compare the keys
  for (genvar entry = 0; entry < TAGS; entry++) begin : g_tag
    localparam int GROUP = entry / GROUP_TAGS;

    logic                 key_clock;
    logic [KEY_WIDTH-1:0] key;

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (allocate && (victim == 5'(entry))),
        .test_enable (scan_en),
        .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= prefetch_keys[GROUP];
    end

    assign match[entry] = tag_valid[entry] && (key == g_group[GROUP].compare_key);
  end

  // Allocate in the cycle after the compare, from a registered miss, so the
  // comparators never drive the tag state. Nothing allocates in between,
  // because only one prefetch is held at a time.
  assign allocate_next = prefetch_checked && prefetch_missed;
  assign buffer_free = !fill_req_valid && !fill_waiting && !expand_busy && !allocate_next;
  assign prefetch_take = enable && prefetch_valid && prefetch_desc.present && buffer_free && !prefetch_held && !invalidate;
  assign prefetch_compare = prefetch_held && !lookup_valid;
  assign allocate = allocate_next && !invalidate;

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      prefetch_held <= 1'b0;
    end else if (prefetch_take) begin
      prefetch_held <= 1'b1;
    end else if (prefetch_compare) begin
      prefetch_held <= 1'b0;
    end
  end

  clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_take),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clock)
  );

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      prefetch_checked <= 1'b0;
    end else begin
      prefetch_checked <= prefetch_compare;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_missed <= match == '0;
  end

  // copy the key for each tag group
  (* keep *)
  always_ff @(posedge prefetch_clock) begin
    for (int copy = 0; copy < KEY_COPIES; copy++) begin
      prefetch_keys[copy] <= prefetch_key_in;
    end
  end

  // Replace round-robin. An allocation needs a free line buffer, so no entry is
  // being filled when one is replaced.
  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
    end else if (allocate) begin
      victim <= victim + 5'd1;
    end
  end

  // remember the fill
  clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_req_address <= prefetch_keys[0][KEY_WIDTH-1:4];
    fill_run_length <= prefetch_keys[0][3];
    fill_level <= prefetch_keys[0][2:0];
    fill_tag <= victim;
  end

  // request the line
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
    end else if (allocate) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_fill <= 1'b0;
    end else begin
      count_fill <= fill_req_valid && fill_req_ready;
    end
  end

  // wait for the line
  assign fill_taken = fill_valid && fill_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_waiting <= 1'b0;
    end else if (fill_req_valid && fill_req_ready) begin
      fill_waiting <= 1'b1;
    end else if (fill_taken) begin
      fill_waiting <= 1'b0;
    end
  end

  // An invalidation cannot withdraw a request, so it marks the line to be thrown away.
  always_ff @(posedge clk) begin
    if (rst || fill_taken) begin
      fill_discard <= 1'b0;
    end else if (invalidate && (fill_req_valid || fill_waiting)) begin
      fill_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_busy <= 1'b0;
    end else begin
      invalidate_busy <= invalidate;
    end
  end

  // Expand the line. An invalidation in the same cycle aborts the load inside the expander.
  assign expand_load = fill_taken && !fill_discard;

  omm_expand u_expand (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .load        (expand_load),
      .line_in     (fill_data),
      .run_length  (fill_run_length),
      .level       (fill_level),
      .abort       (invalidate),
      .word_valid  (expand_word_valid),
      .word_select (expand_word_select),
      .word_data   (expand_word_data),
      .word_grant  (expand_word_grant),
      .busy        (expand_busy),
      .done        (expand_done)
  );

  // update the tag state
  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      tag_valid <= '0;
      tag_decoded <= '0;
    end else if (allocate) begin
      tag_valid[victim] <= 1'b1;
      tag_decoded[victim] <= 1'b0;
    end else if (expand_done) begin
      tag_decoded[fill_tag] <= 1'b1;
    end
  end

  // look up the tag and place the point
  assign lookup_hits = match & tag_decoded;
  assign lookup_hit = lookup_desc.present && (lookup_hits != '0);
  assign lookup_level = clamp_level(lookup_desc.level);

  always_comb begin
    lookup_tag = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      if (lookup_hits[entry]) begin
        lookup_tag = lookup_tag | 5'(entry);
      end
    end
  end

  omm_position u_position (
      .u               (lookup_u),
      .v               (lookup_v),
      .level           (lookup_level),
      .column          (lookup_column),
      .row             (lookup_row),
      .beyond_diagonal (lookup_beyond)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      read_hit <= lookup_valid && lookup_hit;
    end
  end

  clock_gate u_read_gate (
      .clk         (clk),
      .enable      (lookup_valid),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_tag <= lookup_tag;
    read_level <= lookup_level;
    read_column <= lookup_column;
    read_row <= lookup_row;
    read_beyond <= lookup_beyond;
  end

  // compute the index and read the word
  omm_index u_index (
      .column          (read_column),
      .row             (read_row),
      .beyond_diagonal (read_beyond),
      .level           (read_level),
      .index           (read_index)
  );

  // Lookups win the single port. The expander holds its word and tries again next cycle.
  assign cache_read = read_hit;
  assign expand_word_grant = !cache_read;
  assign cache_write = expand_word_valid && !cache_read;
  assign cache_enable = cache_read || cache_write;
  assign cache_address = cache_read ? {read_tag, read_index[7]} : {fill_tag, expand_word_select};

  sram_64x256 u_omm_cache (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (cache_enable),
      .we      (cache_write),
      .addr    (cache_address),
      .wdata   (expand_word_data),
      .rdata   (cache_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_hit <= 1'b0;
    end else begin
      select_valid <= read_valid;
      select_hit <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    select_slot <= read_index[6:0];
  end

  // pick the state from the word
  assign select_state = cache_read_data[{select_slot, 1'b0} +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
      lookup_state <= OMM_UNKNOWN_OPAQUE;
    end else begin
      lookup_done <= select_valid;
      lookup_state <= select_hit ? select_state : OMM_UNKNOWN_OPAQUE;
    end
  end

  // check the fill and tag invariants
  fill_expected : assert property (@(posedge clk) disable iff (rst) !(fill_valid && !fill_waiting));
  single_match : assert property (@(posedge clk) disable iff (rst) (match & (match - 1'b1)) == '0);

endmodule
