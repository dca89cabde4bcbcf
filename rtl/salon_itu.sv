// Salon-ITU top

module salon_itu
  import salon_pkg::*;
#(
    parameter int BOX_LANES = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         trv_cmd_valid,
    output logic         trv_cmd_ready,
    input  logic [63:0]  trv_cmd_data,
    output logic         trv_res_valid,
    input  logic         trv_res_ready,
    output logic [63:0]  trv_res_data,

    input  logic         shd_ray_valid,
    output logic         shd_ray_ready,
    input  logic [287:0] shd_ray_data,

    output logic         shd_ahit_valid,
    input  logic         shd_ahit_ready,
    output logic [135:0] shd_ahit_data,

    input  logic         shd_ahres_valid,
    output logic         shd_ahres_ready,
    input  logic [12:0]  shd_ahres_data,

    output logic         l1_req_valid,
    input  logic         l1_req_ready,
    output logic [47:0]  l1_req_data,

    input  logic         l1_rsp_valid,
    output logic         l1_rsp_ready,
    input  logic [7:0]   l1_rsp_tag,
    input  logic [511:0] l1_rsp_data,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

  localparam int RESULT_DEPTH = 32;
  localparam int RESULT_FREE_WIDTH = $clog2(RESULT_DEPTH + 1);

  // resets and epoch
  logic         rst_n_sync;
  logic         presetn_sync;
  logic         rst;
  logic         prst;
  logic         rst_previous;
  logic [2:0]   epoch;
  logic         rst_cmd;
  logic         rst_dispatch;
  logic         rst_ray_state;
  logic         rst_loader;
  logic         rst_divider;
  logic         rst_box;
  logic         rst_tri;
  logic         rst_commit;
  logic         rst_park;
  logic         rst_omm;
  logic         rst_result;
  logic         rst_apb;


  // registers
  logic         omm_enable;
  logic         invalidate;
  logic         invalidate_busy;

  // commands and lines
  logic [RESULT_FREE_WIDTH-1:0] result_free;
  logic         reserve_command;
  logic         reserve_loader;
  logic         loader_waiting;
  logic         local_valid;
  result_t      local_result;
  logic         readout_valid;
  logic         readout_ready;
  result_t      readout_result;
  logic         park_free;
  logic [4:0]   park_free_index;
  logic         park_reserve;
  logic [7:0]   release_ray;
  logic         release_busy;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [39:0]  fill_req_address;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic [2:0]   node_free;
  logic         node_push;
  node_line_t   node_push_line;
  test_info_t   node_push_info;
  logic         triangle_buffer_free;
  logic         triangle_accept;
  logic         triangle_push;
  tri_line_t    triangle_push_line;
  test_info_t   triangle_push_info;
  logic         count_l1_drop;

  // ray state
  logic         odd_cycle;
  logic         commit_slot;
  logic         commit_slot_next;
  logic         node_read;
  logic [7:0]   node_read_ray;
  logic         triangle_read;
  logic [7:0]   triangle_read_ray;
  logic         triangle_read_grant;
  logic         readout_read;
  logic [7:0]   readout_read_ray;
  logic         readout_read_grant;
  logic         load_write;
  logic [7:0]   load_write_ray;
  logic [127:0] load_org_word;
  logic [127:0] load_dir_word;
  logic [127:0] load_rcp_word;
  logic [127:0] load_rec_word;
  logic         load_write_grant;
  logic [127:0] org_rdata;
  logic [127:0] dir_rdata;
  logic [127:0] rcp_rdata;
  logic [127:0] rec_rdata;

  // ray loader and divider
  logic         load_valid;
  logic         load_ready;
  logic [31:0]  load_divisor;
  logic [31:0]  load_mult_x;
  logic [31:0]  load_mult_y;
  logic [2:0]   load_tag;
  logic         load_done;
  logic [31:0]  load_quotient;
  logic [31:0]  load_product_x;
  logic [31:0]  load_product_y;
  logic [2:0]   load_done_tag;
  logic         load_starved;
  logic         loader_valid;
  logic         loader_ready;
  result_t      loader_result;
  logic         count_loaded;
  logic         count_rejected;

  // box lanes
  logic         node_valid;
  logic         node_ready;
  node_job_t    node_job;
  logic         box_valid;
  test_info_t   box_info;
  logic [3:0]   box_mask;
  logic [7:0]   box_order;
  result_t      box_result;

  // intersector and commit
  logic         tri_valid;
  logic         tri_ready;
  tri_job_t     tri_job;
  logic         cand_valid;
  candidate_t   cand;
  logic         miss_valid;
  test_info_t   miss_info;
  candidate_t   cand_forwarded;
  logic         boundary_cand_valid;
  candidate_t   boundary_cand;
  logic         boundary_miss_valid;
  test_info_t   boundary_miss_info;
  logic         divided_valid;
  logic [31:0]  divided_t;
  logic [31:0]  divided_u;
  logic [31:0]  divided_v;
  logic         rec_write;
  logic [7:0]   rec_write_ray;
  logic [127:0] rec_write_data;
  logic         fwd_valid;
  logic [7:0]   fwd_ray;
  logic [31:0]  fwd_t;
  logic         commit_valid;
  result_t      commit_result;
  logic         park_slot_return;
  logic         park_slot_request;
  logic         park_slot_use;
  logic         park_slot;
  logic         count_commit;
  logic         count_ahit_request;
  logic         count_ahit_drop;
  logic         count_omm_unknown;
  logic         count_fill;

  // micromaps
  logic         prefetch_valid;
  omm_desc_t    prefetch_desc;
  logic         omm_lookup_valid;
  omm_desc_t    omm_lookup_desc;
  logic [31:0]  omm_lookup_u;
  logic [31:0]  omm_lookup_v;
  logic         omm_lookup_done;
  logic [1:0]   omm_lookup_state;

  // Synchronize each reset in its own domain
  reset_sync u_clk_reset (
      .clk         (clk),
      .rst_n_async (rst_n),
      .test_mode   (test_mode),
      .rst_n_sync  (rst_n_sync)
  );

  reset_sync u_pclk_reset (
      .clk         (pclk),
      .rst_n_async (presetn),
      .test_mode   (test_mode),
      .rst_n_sync  (presetn_sync)
  );

  assign rst  = ~rst_n_sync;
  assign prst = ~presetn_sync;

  // Distribute the clk reset through registered copies, one for each unit and
  // one more for the any-hit park, so that no reset register drives more than a
  // unit's loads. Every copy is one register away from the synchronizer, so all
  // units enter and leave reset on the same edges, one cycle after rst. The
  // copies are kept apart in synthesis.
  (* keep *) always_ff @(posedge clk) rst_cmd       <= rst;
  (* keep *) always_ff @(posedge clk) rst_dispatch  <= rst;
  (* keep *) always_ff @(posedge clk) rst_ray_state <= rst;
  (* keep *) always_ff @(posedge clk) rst_loader    <= rst;
  (* keep *) always_ff @(posedge clk) rst_divider   <= rst;
  (* keep *) always_ff @(posedge clk) rst_box       <= rst;
  (* keep *) always_ff @(posedge clk) rst_tri       <= rst;
  (* keep *) always_ff @(posedge clk) rst_commit    <= rst;
  (* keep *) always_ff @(posedge clk) rst_park      <= rst;
  (* keep *) always_ff @(posedge clk) rst_omm       <= rst;
  (* keep *) always_ff @(posedge clk) rst_result    <= rst;
  (* keep *) always_ff @(posedge clk) rst_apb       <= rst;

  // Step the epoch as each clk reset ends. It has no reset of its own, so it starts
  // unknown in simulation and feeds only tags and their compares. It steps at the
  // edge after rst falls, while the units are still in reset for that edge.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst_previous && !rst) begin
      epoch <= epoch + 3'd1;
    end
  end

  // Each port ready and valid leaves a register of its own, which clears from rst
  // at the first clk edge of a reset, one edge before the units' reset copies, so
  // every output changes only at a clk edge. A transfer taken at that first edge
  // enters logic that is not yet in reset and is cleared one edge later with all
  // other work in flight.

  // Scan chains are stitched after placement
  assign scan_out = '0;

  cmd_if #(.FREE_WIDTH(RESULT_FREE_WIDTH)) u_cmd_if (
      .clk                  (clk),
      .rst                  (rst_cmd),
      .rst_port             (rst),
      .scan_en              (scan_en),
      .epoch                (epoch),
      .trv_cmd_valid        (trv_cmd_valid),
      .trv_cmd_ready        (trv_cmd_ready),
      .trv_cmd_data         (trv_cmd_data),
      .l1_req_valid         (l1_req_valid),
      .l1_req_ready         (l1_req_ready),
      .l1_req_data          (l1_req_data),
      .l1_rsp_valid         (l1_rsp_valid),
      .l1_rsp_ready         (l1_rsp_ready),
      .l1_rsp_tag           (l1_rsp_tag),
      .l1_rsp_data          (l1_rsp_data),
      .result_free          (result_free),
      .result_reserve       (reserve_command),
      .loader_waiting       (loader_waiting),
      .local_valid          (local_valid),
      .local_result         (local_result),
      .readout_valid        (readout_valid),
      .readout_ready        (readout_ready),
      .readout_result       (readout_result),
      .park_free            (park_free),
      .park_free_index      (park_free_index),
      .park_reserve         (park_reserve),
      .release_ray          (release_ray),
      .release_busy         (release_busy),
      .readout_read         (readout_read),
      .readout_read_ray     (readout_read_ray),
      .readout_read_grant   (readout_read_grant),
      .rec_rdata            (rec_rdata),
      .fill_req_valid       (fill_req_valid),
      .fill_req_ready       (fill_req_ready),
      .fill_req_address     (fill_req_address),
      .fill_valid           (fill_valid),
      .fill_data            (fill_data),
      .node_free            (node_free),
      .node_push            (node_push),
      .node_push_line       (node_push_line),
      .node_push_info       (node_push_info),
      .triangle_buffer_free (triangle_buffer_free),
      .triangle_accept      (triangle_accept),
      .triangle_push        (triangle_push),
      .triangle_push_line   (triangle_push_line),
      .triangle_push_info   (triangle_push_info),
      .count_l1_drop        (count_l1_drop)
  );

  dispatch u_dispatch (
      .clk                  (clk),
      .rst                  (rst_dispatch),
      .scan_en              (scan_en),
      .node_push            (node_push),
      .node_push_line       (node_push_line),
      .node_push_info       (node_push_info),
      .node_free            (node_free),
      .triangle_push        (triangle_push),
      .triangle_push_line   (triangle_push_line),
      .triangle_push_info   (triangle_push_info),
      .triangle_buffer_free (triangle_buffer_free),
      .triangle_accept      (triangle_accept),
      .load_starved         (load_starved),
      .odd_cycle            (odd_cycle),
      .node_read            (node_read),
      .node_read_ray        (node_read_ray),
      .triangle_read        (triangle_read),
      .triangle_read_ray    (triangle_read_ray),
      .triangle_read_grant  (triangle_read_grant),
      .org_rdata            (org_rdata),
      .dir_rdata            (dir_rdata),
      .rcp_rdata            (rcp_rdata),
      .rec_rdata            (rec_rdata),
      .fwd_valid            (fwd_valid),
      .fwd_ray              (fwd_ray),
      .fwd_t                (fwd_t),
      .node_valid           (node_valid),
      .node_ready           (node_ready),
      .node_job             (node_job),
      .tri_valid            (tri_valid),
      .tri_ready            (tri_ready),
      .tri_job              (tri_job),
      .prefetch_valid       (prefetch_valid),
      .prefetch_desc        (prefetch_desc)
  );

  ray_state u_ray_state (
      .clk                 (clk),
      .rst                 (rst_ray_state),
      .scan_en             (scan_en),
      .odd_cycle           (odd_cycle),
      .commit_slot         (commit_slot),
      .commit_slot_next    (commit_slot_next),
      .node_read           (node_read),
      .node_read_ray       (node_read_ray),
      .rec_write           (rec_write),
      .rec_write_ray       (rec_write_ray),
      .rec_write_data      (rec_write_data),
      .triangle_read       (triangle_read),
      .triangle_read_ray   (triangle_read_ray),
      .triangle_read_grant (triangle_read_grant),
      .readout_read        (readout_read),
      .readout_read_ray    (readout_read_ray),
      .readout_read_grant  (readout_read_grant),
      .load_write          (load_write),
      .load_write_ray      (load_write_ray),
      .load_org_word       (load_org_word),
      .load_dir_word       (load_dir_word),
      .load_rcp_word       (load_rcp_word),
      .load_rec_word       (load_rec_word),
      .load_write_grant    (load_write_grant),
      .org_rdata           (org_rdata),
      .dir_rdata           (dir_rdata),
      .rcp_rdata           (rcp_rdata),
      .rec_rdata           (rec_rdata)
  );

  ray_loader #(.FREE_WIDTH(RESULT_FREE_WIDTH)) u_ray_loader (
      .clk              (clk),
      .rst              (rst_loader),
      .rst_port         (rst),
      .scan_en          (scan_en),
      .shd_ray_valid    (shd_ray_valid),
      .shd_ray_ready    (shd_ray_ready),
      .shd_ray_data     (shd_ray_data),
      .result_free      (result_free),
      .result_reserve   (reserve_loader),
      .result_waiting   (loader_waiting),
      .load_valid       (load_valid),
      .load_ready       (load_ready),
      .load_divisor     (load_divisor),
      .load_mult_x      (load_mult_x),
      .load_mult_y      (load_mult_y),
      .load_tag         (load_tag),
      .load_done        (load_done),
      .load_quotient    (load_quotient),
      .load_product_x   (load_product_x),
      .load_product_y   (load_product_y),
      .load_done_tag    (load_done_tag),
      .load_write       (load_write),
      .load_write_ray   (load_write_ray),
      .load_org_word    (load_org_word),
      .load_dir_word    (load_dir_word),
      .load_rcp_word    (load_rcp_word),
      .load_rec_word    (load_rec_word),
      .load_write_grant (load_write_grant),
      .result_valid     (loader_valid),
      .result_ready     (loader_ready),
      .result           (loader_result),
      .count_loaded     (count_loaded),
      .count_rejected   (count_rejected)
  );

  fp_divider #(.TAG_WIDTH(3)) u_fp_divider (
      .clk            (clk),
      .rst            (rst_divider),
      .scan_en        (scan_en),
      .hit_valid      (boundary_cand_valid),
      .hit_det        (boundary_cand.det),
      .hit_t_num      (boundary_cand.t_num),
      .hit_u_num      (boundary_cand.u_num),
      .hit_v_num      (boundary_cand.v_num),
      .hit_done       (divided_valid),
      .hit_t          (divided_t),
      .hit_u          (divided_u),
      .hit_v          (divided_v),
      .load_valid     (load_valid),
      .load_ready     (load_ready),
      .load_divisor   (load_divisor),
      .load_mult_x    (load_mult_x),
      .load_mult_y    (load_mult_y),
      .load_tag       (load_tag),
      .load_done      (load_done),
      .load_quotient  (load_quotient),
      .load_product_x (load_product_x),
      .load_product_y (load_product_y),
      .load_done_tag  (load_done_tag),
      .load_starved   (load_starved)
  );

  box_node #(.BOX_LANES(BOX_LANES)) u_box_node (
      .clk        (clk),
      .rst        (rst_box),
      .scan_en    (scan_en),
      .node_valid (node_valid),
      .node_ready (node_ready),
      .node_job   (node_job),
      .res_valid  (box_valid),
      .res_info   (box_info),
      .res_mask   (box_mask),
      .res_order  (box_order)
  );

  tri_isect u_tri_isect (
      .clk        (clk),
      .rst        (rst_tri),
      .scan_en    (scan_en),
      .tri_valid  (tri_valid),
      .tri_ready  (tri_ready),
      .tri_job    (tri_job),
      .fwd_valid  (fwd_valid),
      .fwd_ray    (fwd_ray),
      .fwd_t      (fwd_t),
      .cand_valid (cand_valid),
      .cand       (cand),
      .miss_valid (miss_valid),
      .miss_info  (miss_info)
  );

  // Register the intersector's outputs at the unit boundary, so that its last
  // stage drives these flip-flops alone and not the consumers' wide logic.
  // The captured closest t takes a forward of the same edge, as every holder must.
  always_comb begin
    cand_forwarded = cand;
    if (fwd_valid && fwd_ray == cand.info.ray && fwd_t[30:0] < cand.closest_t[30:0]) begin
      cand_forwarded.closest_t = fwd_t;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_tri) begin
      boundary_cand_valid <= 1'b0;
      boundary_miss_valid <= 1'b0;
    end else begin
      boundary_cand_valid <= cand_valid;
      boundary_miss_valid <= miss_valid;
    end
  end

  gated_register #(.WIDTH($bits(candidate_t))) u_boundary_cand (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (cand_valid),
      .d       (cand_forwarded),
      .q       (boundary_cand)
  );

  gated_register #(.WIDTH($bits(test_info_t))) u_boundary_miss (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (miss_valid),
      .d       (miss_info),
      .q       (boundary_miss_info)
  );

  hit_commit u_hit_commit (
      .clk                (clk),
      .rst                (rst_commit),
      .rst_park           (rst_park),
      .rst_port           (rst),
      .scan_en            (scan_en),
      .epoch              (epoch),
      .omm_enable         (omm_enable),
      .cand_valid         (boundary_cand_valid),
      .cand               (boundary_cand),
      .div_done           (divided_valid),
      .div_t              (divided_t),
      .div_u              (divided_u),
      .div_v              (divided_v),
      .miss_valid         (boundary_miss_valid),
      .miss_info          (boundary_miss_info),
      .omm_lookup_valid   (omm_lookup_valid),
      .omm_lookup_desc    (omm_lookup_desc),
      .omm_lookup_u       (omm_lookup_u),
      .omm_lookup_v       (omm_lookup_v),
      .omm_lookup_done    (omm_lookup_done),
      .omm_lookup_state   (omm_lookup_state),
      .commit_slot        (commit_slot),
      .commit_slot_next   (commit_slot_next),
      .rec_write          (rec_write),
      .rec_write_ray      (rec_write_ray),
      .rec_write_data     (rec_write_data),
      .fwd_valid          (fwd_valid),
      .fwd_ray            (fwd_ray),
      .fwd_t              (fwd_t),
      .park_free          (park_free),
      .park_free_index    (park_free_index),
      .park_reserve       (park_reserve),
      .release_ray        (release_ray),
      .release_busy       (release_busy),
      .shd_ahit_valid     (shd_ahit_valid),
      .shd_ahit_ready     (shd_ahit_ready),
      .shd_ahit_data      (shd_ahit_data),
      .shd_ahres_valid    (shd_ahres_valid),
      .shd_ahres_ready    (shd_ahres_ready),
      .shd_ahres_data     (shd_ahres_data),
      .res_valid          (commit_valid),
      .res                (commit_result),
      .result_slot_return (park_slot_return),
      .result_slot_request(park_slot_request),
      .result_slot_held   (park_slot),
      .result_slot_use    (park_slot_use),
      .count_commit       (count_commit),
      .count_ahit_request (count_ahit_request),
      .count_ahit_drop    (count_ahit_drop),
      .count_omm_unknown  (count_omm_unknown)
  );

  omm_decode u_omm_decode (
      .clk              (clk),
      .rst              (rst_omm),
      .scan_en          (scan_en),
      .enable           (omm_enable),
      .prefetch_valid   (prefetch_valid),
      .prefetch_desc    (prefetch_desc),
      .fill_req_valid   (fill_req_valid),
      .fill_req_ready   (fill_req_ready),
      .fill_req_address (fill_req_address),
      .fill_valid       (fill_valid),
      .fill_data        (fill_data),
      .lookup_valid     (omm_lookup_valid),
      .lookup_desc      (omm_lookup_desc),
      .lookup_u         (omm_lookup_u),
      .lookup_v         (omm_lookup_v),
      .lookup_done      (omm_lookup_done),
      .lookup_state     (omm_lookup_state),
      .invalidate       (invalidate),
      .invalidate_busy  (invalidate_busy),
      .count_fill       (count_fill)
  );

  // Format box results
  assign box_result.kind    = RES_NODE;
  assign box_result.ray     = box_info.ray;
  assign box_result.cookie  = box_info.cookie;
  assign box_result.payload = {31'd0, box_order, box_mask};

  result_queue #(.DEPTH(RESULT_DEPTH)) u_result_queue (
      .clk               (clk),
      .rst               (rst_result),
      .rst_port          (rst),
      .scan_en           (scan_en),
      .reserve_command   (reserve_command),
      .reserve_loader    (reserve_loader),
      .free              (result_free),
      .park_slot_return  (park_slot_return),
      .park_slot_request (park_slot_request),
      .park_slot_use     (park_slot_use),
      .park_slot         (park_slot),
      .node_valid        (box_valid),
      .node_result       (box_result),
      .triangle_valid    (commit_valid),
      .triangle_result   (commit_result),
      .local_valid       (local_valid),
      .local_result      (local_result),
      .loader_valid      (loader_valid),
      .loader_ready      (loader_ready),
      .loader_result     (loader_result),
      .readout_valid     (readout_valid),
      .readout_ready     (readout_ready),
      .readout_result    (readout_result),
      .trv_res_valid     (trv_res_valid),
      .trv_res_ready     (trv_res_ready),
      .trv_res_data      (trv_res_data)
  );

  apb_regs #(.BOX_LANES(BOX_LANES)) u_apb_regs (
      .pclk               (pclk),
      .prst               (prst),
      .clk                (clk),
      .rst                (rst_apb),
      .scan_en            (scan_en),
      .apb_psel           (apb_psel),
      .apb_penable        (apb_penable),
      .apb_pwrite         (apb_pwrite),
      .apb_paddr          (apb_paddr),
      .apb_pwdata         (apb_pwdata),
      .apb_prdata         (apb_prdata),
      .apb_pready         (apb_pready),
      .apb_pslverr        (apb_pslverr),
      .omm_enable         (omm_enable),
      .invalidate         (invalidate),
      .invalidate_busy    (invalidate_busy),
      .event_l1_drop      (count_l1_drop),
      .event_ahit_drop    (count_ahit_drop),
      .event_ray_loaded   (count_loaded),
      .event_ray_rejected (count_rejected),
      .event_node         (box_valid),
      .event_triangle     (commit_valid & (commit_result.kind == RES_TRIANGLE)),
      .event_commit       (count_commit),
      .event_ahit_request (count_ahit_request),
      .event_omm_fill     (count_fill),
      .event_omm_unknown  (count_omm_unknown)
  );

  // The slot plan serves node reads for at most two lanes
  assert property (@(posedge clk) BOX_LANES <= 2);

endmodule
