// Command and L1 interface

module cmd_if
  import salon_pkg::*;
#(
    parameter int FREE_WIDTH = 6
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_port,
    input  logic         scan_en,
    input  logic [2:0]   epoch,

    input  logic         trv_cmd_valid,
    output logic         trv_cmd_ready,
    input  logic [63:0]  trv_cmd_data,

    output logic         l1_req_valid,
    input  logic         l1_req_ready,
    output logic [47:0]  l1_req_data,

    input  logic         l1_rsp_valid,
    output logic         l1_rsp_ready,
    input  logic [7:0]   l1_rsp_tag,
    input  logic [511:0] l1_rsp_data,

    input  logic [FREE_WIDTH-1:0] result_free,
    output logic         result_reserve,
    input  logic         loader_waiting,
    output logic         local_valid,
    output result_t      local_result,
    output logic         readout_valid,
    input  logic         readout_ready,
    output result_t      readout_result,

    input  logic         park_free,
    input  logic [4:0]   park_free_index,
    output logic         park_reserve,

    output logic [7:0]   release_ray,
    input  logic         release_busy,

    output logic         readout_read,
    output logic [7:0]   readout_read_ray,
    input  logic         readout_read_grant,
    input  logic [127:0] rec_rdata,

    input  logic         fill_req_valid,
    output logic         fill_req_ready,
    input  logic [39:0]  fill_req_address,
    output logic         fill_valid,
    output logic [511:0] fill_data,

    input  logic [2:0]   node_free,
    output logic         node_push,
    output node_line_t   node_push_line,
    output test_info_t   node_push_info,

    input  logic         triangle_buffer_free,
    input  logic         triangle_accept,
    output logic         triangle_push,
    output tri_line_t    triangle_push_line,
    output test_info_t   triangle_push_info,

    output logic         count_l1_drop
);

  localparam logic [1:0] LINE_NODE     = 2'd0;
  localparam logic [1:0] LINE_TRIANGLE = 2'd1;
  localparam logic [1:0] LINE_FILL     = 2'd2;
  localparam logic [1:0] LINE_DROP     = 2'd3;

  localparam int LOW_BITS = $bits(tri_line_t);

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] ray;
    ray_flags_t flags;
    logic [9:0] cookie;
    logic [4:0] park_index;
  } tag_entry_t;

  typedef enum logic [2:0] {
    LOCAL_IDLE,
    LOCAL_READ,
    LOCAL_CAPTURE,
    LOCAL_SEND
  } local_state_t;

  // command port
  logic         command_valid;
  logic         command_pop;
  logic [63:0]  command;
  logic [1:0]   command_kind;
  logic [7:0]   command_ray;
  ray_flags_t   command_flags;
  logic [9:0]   command_cookie;
  logic [39:0]  command_address;

  // tags
  logic [TAGS-1:0] tag_valid;
  tag_entry_t   tag_entry [TAGS];
  tag_entry_t   tag_write_entry;
  logic [4:0]   free_tag;
  logic [TAGS-1:0] free_tag_select;
  logic         tag_available;
  logic [TAGS-1:0] tag_taken;
  logic [TAGS-1:0] pick_stay;
  logic [TAGS-1:0] pick_taken;
  logic         allocate;
  logic         issue_test;
  logic         issue_fill;
  logic         request_ready;
  logic [47:0]  request_data;
  logic [39:0]  request_address;
  logic         needs_park;
  logic         result_room;

  // local results
  local_state_t local_state;
  logic [1:0]   readout_word;
  logic [7:0]   local_ray;
  logic [9:0]   local_cookie;
  logic [7:0]   release_result_ray;
  logic [9:0]   release_result_cookie;
  logic [127:0] readout_record;
  logic         readout_start;
  logic         release_settled;
  logic         release_emit;

  // responses
  logic         response_ready_reg;
  logic         response_ready_next;
  logic         transfer;
  logic [1:0]   response_count;
  logic [1:0]   response_count_next;
  logic         response_write;
  logic         response_read;
  logic [7:0]   response_tag [2];
  logic [LOW_BITS-1:0] response_data [2];
  logic [511-LOW_BITS:0] response_high;
  logic [7:0]   head_tag;
  logic [LOW_BITS-1:0] head_data;
  test_info_t   head_info;
  logic [1:0]   head_class;
  logic [1:0]   second_class;
  logic [1:0]   entry_class [2];
  logic         head_leave;
  tag_entry_t   head_entry;
  logic         peek_valid;
  logic [7:0]   peek_tag;
  logic [1:0]   peek_class;
  logic         next_known;
  logic         landing_node;
  logic         landing_triangle;
  logic [2:0]   pending_nodes;
  logic [1:0]   pending_triangles;
  logic         node_space;
  logic         triangle_space;
  logic         next_space;
  logic         room;

  // Take commands through a skid buffer
  skid_buffer #(.WIDTH(64), .PORT_IN(1'b1)) u_command (
      .clk            (clk),
      .rst            (rst),
      .rst_port       (rst_port),
      .scan_en        (scan_en),
      .in_valid       (trv_cmd_valid),
      .in_ready       (),
      .in_ready_port  (trv_cmd_ready),
      .in_data        (trv_cmd_data),
      .hold           (1'b0),
      .out_valid      (command_valid),
      .out_valid_port (),
      .out_ready      (command_pop),
      .out_data       (command)
  );

  assign command_kind    = command[63:62];
  assign command_ray     = command[61:54];
  assign command_flags   = command[53:50];
  assign command_cookie  = command[49:40];
  assign command_address = command[39:0];

  // Pick the next free tag a cycle ahead, into registers: the lowest clear bit of
  // tag_valid after this cycle's allocation, formed both with and without the
  // allocation, which comes late in the cycle. A tag freed in this cycle becomes a
  // candidate a cycle later, so the pick is always free when it is used.
  assign tag_taken  = tag_valid | free_tag_select;
  assign pick_stay  = ~tag_valid & (tag_valid + TAGS'(1));
  assign pick_taken = ~tag_taken & (tag_taken + TAGS'(1));

  function automatic logic [4:0] tag_number(input logic [TAGS-1:0] select);
    tag_number = 5'd0;
    for (int i = 0; i < TAGS; i++) begin
      tag_number = tag_number | ({5{select[i]}} & 5'(i));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      free_tag_select <= TAGS'(1);
      free_tag        <= 5'd0;
      tag_available   <= 1'b1;
    end else if (allocate) begin
      free_tag_select <= pick_taken;
      free_tag        <= tag_number(pick_taken);
      tag_available   <= ~&tag_taken;
    end else begin
      free_tag_select <= pick_stay;
      free_tag        <= tag_number(pick_stay);
      tag_available   <= ~&tag_valid;
    end
  end

  // Give micromap fills the tag ahead of a waiting command
  assign needs_park     = (command_kind == CMD_TRIANGLE) & ~command_flags.force_opaque;
  assign fill_req_ready = tag_available & request_ready;
  assign issue_fill     = fill_req_valid & fill_req_ready;
  assign result_room    = loader_waiting ? (result_free > FREE_WIDTH'(1)) : (result_free != '0);
  assign issue_test     = command_valid & ~command_kind[1] & ~fill_req_valid & tag_available & request_ready
                        & result_room & (~needs_park | park_free);
  assign allocate       = issue_fill | issue_test;
  assign park_reserve   = issue_test & needs_park;

  always_comb begin
    tag_write_entry.kind       = issue_fill ? LINE_FILL : {1'b0, command_kind[0]};
    tag_write_entry.ray        = command_ray;
    tag_write_entry.flags      = command_flags;
    tag_write_entry.cookie     = command_cookie;
    tag_write_entry.park_index = needs_park ? park_free_index : 5'd0;
  end

  // Send the line request with the epoch in the tag
  assign request_address = issue_fill ? fill_req_address : command_address;
  assign request_data    = {epoch, free_tag, request_address};

  skid_buffer #(.WIDTH(48), .PORT_OUT(1'b1)) u_request (
      .clk            (clk),
      .rst            (rst),
      .rst_port       (rst_port),
      .scan_en        (scan_en),
      .in_valid       (allocate),
      .in_ready       (request_ready),
      .in_ready_port  (),
      .in_data        (request_data),
      .hold           (1'b0),
      .out_valid      (),
      .out_valid_port (l1_req_valid),
      .out_ready      (l1_req_ready),
      .out_data       (l1_req_data)
  );

  // Track outstanding tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (allocate && free_tag_select[i]) begin
          tag_valid[i] <= 1'b1;
        end else if (head_leave && head_class != LINE_DROP && head_tag[4:0] == 5'(i)) begin
          tag_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_tag_entry
    gated_register #(.WIDTH($bits(tag_entry_t))) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (allocate && free_tag_select[i]),
        .d       (tag_write_entry),
        .q       (tag_entry[i])
    );
  end

  // Start a readout once the previous one has left. Its words wait in the record register.
  assign readout_start = command_valid & (command_kind == CMD_READOUT) & (local_state == LOCAL_IDLE);

  // Release once the ray's any-hit entries are gone. The busy flag is registered, and
  // it is read one cycle after the ray is presented, so it answers for this ray.
  assign release_ray = command_ray;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_settled <= 1'b0;
    end else begin
      release_settled <= command_valid & (command_kind == CMD_RELEASE) & ~command_pop;
    end
  end

  assign release_emit = release_settled & command_valid & (command_kind == CMD_RELEASE)
                      & ~release_busy & result_room;

  assign command_pop    = issue_test | readout_start | release_emit;
  assign result_reserve = issue_test | release_emit;

  // Sequence readouts
  always_ff @(posedge clk) begin
    if (rst) begin
      local_state  <= LOCAL_IDLE;
      readout_word <= 2'd0;
    end else begin
      case (local_state)
        LOCAL_IDLE: begin
          if (readout_start) begin
            local_state <= LOCAL_READ;
          end
        end
        LOCAL_READ: begin
          if (readout_read_grant) begin
            local_state <= LOCAL_CAPTURE;
          end
        end
        LOCAL_CAPTURE: begin
          local_state  <= LOCAL_SEND;
          readout_word <= 2'd0;
        end
        LOCAL_SEND: begin
          if (readout_ready) begin
            readout_word <= readout_word + 2'd1;
            if (readout_word == 2'd3) begin
              local_state <= LOCAL_IDLE;
            end
          end
        end
        default: begin
          local_state <= LOCAL_IDLE;
        end
      endcase
    end
  end

  assign readout_read     = (local_state == LOCAL_READ);
  assign readout_read_ray = local_ray;

  gated_register #(.WIDTH(18)) u_local_command (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (readout_start),
      .d       ({command_ray, command_cookie}),
      .q       ({local_ray, local_cookie})
  );

  gated_register #(.WIDTH(128)) u_readout_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (local_state == LOCAL_CAPTURE),
      .d       (rec_rdata),
      .q       (readout_record)
  );

  // Offer the readout words in order from the held record
  assign readout_valid          = local_state == LOCAL_SEND;
  assign readout_result.kind    = RES_READOUT;
  assign readout_result.ray     = local_ray;
  assign readout_result.cookie  = local_cookie;
  assign readout_result.payload = {9'd0, readout_word, readout_record[32 * readout_word +: 32]};

  // Register release results
  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= release_emit;
    end
  end

  gated_register #(.WIDTH(18)) u_release_command (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (release_emit),
      .d       ({command_ray, command_cookie}),
      .q       ({release_result_ray, release_result_cookie})
  );

  assign local_result.kind    = RES_RELEASED;
  assign local_result.ray     = release_result_ray;
  assign local_result.cookie  = release_result_cookie;
  assign local_result.payload = 43'd0;

  // Classify a returning tag
  function automatic logic [1:0] line_class(input logic [7:0] tag);
    line_class = LINE_DROP;
    if (tag_valid[tag[4:0]] && tag[7:5] == epoch) begin
      line_class = tag_entry[tag[4:0]].kind;
    end
  endfunction

  // Land responses in two entries
  assign transfer = l1_rsp_valid & response_ready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_count <= 2'd0;
      response_write <= 1'b0;
      response_read  <= 1'b0;
    end else begin
      response_count <= response_count_next;
      if (transfer) begin
        response_write <= ~response_write;
      end
      if (head_leave) begin
        response_read <= ~response_read;
      end
    end
  end

  assign response_count_next = response_count + 2'(transfer) - 2'(head_leave);

  for (genvar i = 0; i < 2; i++) begin : g_response
    gated_register #(.WIDTH(8 + LOW_BITS)) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (transfer && response_write == 1'(i)),
        .d       ({l1_rsp_tag, l1_rsp_data[LOW_BITS-1:0]}),
        .q       ({response_tag[i], response_data[i]})
    );
  end

  // Keep the bits above the triangle fields once, for the last line taken. Only a
  // micromap fill reads them, and a fill leaves as soon as it reaches the head. While
  // it waits behind another line both entries are full, so no line lands over them.
  gated_register #(.WIDTH(512 - LOW_BITS)) u_response_high (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (transfer),
      .d       (l1_rsp_data[511:LOW_BITS]),
      .q       (response_high)
  );

  // Steer the oldest line to its unit
  assign head_tag     = response_tag[response_read];
  assign head_data    = response_data[response_read];
  // Classify both entries and let the read pointer pick, so that the pointer does
  // not come before the tag lookups
  assign entry_class[0] = line_class(response_tag[0]);
  assign entry_class[1] = line_class(response_tag[1]);
  assign head_class     = entry_class[response_read];
  assign head_entry   = tag_entry[head_tag[4:0]];

  // Rebuild the test fields. Only a triangle of a ray not forced opaque holds a park entry.
  always_comb begin
    head_info.ray           = head_entry.ray;
    head_info.flags         = head_entry.flags;
    head_info.cookie        = head_entry.cookie;
    head_info.park_reserved = (head_entry.kind == LINE_TRIANGLE) & ~head_entry.flags.force_opaque;
    head_info.park_index    = head_entry.park_index;
  end
  assign second_class = entry_class[~response_read];

  always_comb begin
    head_leave = 1'b0;
    if (response_count != 2'd0) begin
      case (head_class)
        LINE_NODE:     head_leave = (node_free != 3'd0);
        LINE_TRIANGLE: head_leave = triangle_buffer_free;
        default:       head_leave = 1'b1;
      endcase
    end
  end

  assign node_push          = head_leave & (head_class == LINE_NODE);
  assign node_push_line     = head_data[$bits(node_line_t)-1:0];
  assign node_push_info     = head_info;
  assign triangle_push      = head_leave & (head_class == LINE_TRIANGLE);
  assign triangle_push_line = head_data[$bits(tri_line_t)-1:0];
  assign triangle_push_info = head_info;
  assign fill_valid         = head_leave & (head_class == LINE_FILL);
  assign fill_data          = {response_high, head_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_l1_drop <= 1'b0;
    end else begin
      count_l1_drop <= head_leave & (head_class == LINE_DROP);
    end
  end

  // Note the tag of a line held at the port, which the sender keeps until the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= l1_rsp_valid & ~response_ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    peek_tag <= l1_rsp_tag;
  end

  assign peek_class = line_class(peek_tag);
  assign next_known = peek_valid & ~response_ready_reg;

  // Count lines already taken that still need space. A landing line of unknown kind counts as both.
  assign landing_node     = transfer & (~peek_valid | (peek_class == LINE_NODE));
  assign landing_triangle = transfer & (~peek_valid | (peek_class == LINE_TRIANGLE));

  always_comb begin
    pending_nodes     = {2'b00, landing_node};
    pending_triangles = {1'b0, landing_triangle};
    if (response_count != 2'd0) begin
      pending_nodes     = pending_nodes + 3'(head_class == LINE_NODE);
      pending_triangles = pending_triangles + 2'(head_class == LINE_TRIANGLE);
    end
    if (response_count == 2'd2) begin
      pending_nodes     = pending_nodes + 3'(second_class == LINE_NODE);
      pending_triangles = pending_triangles + 2'(second_class == LINE_TRIANGLE);
    end
  end

  // Accept a triangle line only when it can enter the triangle buffer within two cycles,
  // so no second triangle line queues behind it.
  assign node_space     = node_free > pending_nodes;
  assign triangle_space = (pending_triangles == 2'd0) & triangle_accept;
  assign room           = response_count_next != 2'd2;

  always_comb begin
    if (next_known) begin
      case (peek_class)
        LINE_NODE:     next_space = node_space;
        LINE_TRIANGLE: next_space = triangle_space;
        default:       next_space = 1'b1;
      endcase
    end else begin
      next_space = node_space & triangle_space;
    end
  end

  assign response_ready_next = room & next_space;

  // Kept, so that synthesis does not merge it with the port's copy below
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready_reg <= 1'b0;
    end else begin
      response_ready_reg <= response_ready_next;
    end
  end

  // The port's ready is a copy that drives nothing else, so it can sit by its pin. It
  // also clears from rst_port, the synchronizer's reset, one edge before this unit.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      l1_rsp_ready <= 1'b0;
    end else begin
      l1_rsp_ready <= response_ready_next;
    end
  end

  // Check that the picked tag is free, and that results and tags are reserved before use
  assert property (@(posedge clk) disable iff (rst) !tag_available || (!tag_valid[free_tag] && free_tag_select == (TAGS'(1) << free_tag)));
  assert property (@(posedge clk) disable iff (rst) !(transfer && response_count == 2'd2));
  assert property (@(posedge clk) disable iff (rst) !(fill_valid && response_count == 2'd2));
  assert property (@(posedge clk) disable iff (rst) !(result_reserve && result_free == '0));

endmodule
