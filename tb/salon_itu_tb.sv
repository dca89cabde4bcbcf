// Salon-ITU top-level testbench

`timescale 1ns / 1ps

module salon_itu_tb;

  localparam int COMMANDS = 8192;
  localparam int RAYS = 4096;
  localparam int PROGRAM_WORDS = 16384;
  localparam int SLOTS = 256;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int LATENCY_LIMIT = 64;
  localparam int ANSWER_WAIT_LIMIT = 2000;
  localparam int PARK_ENTRIES = 32;
  localparam real EDGE_TOLERANCE_NS = 0.0005;
  localparam int READY_RETURN_EDGES = 5;

  // program opcodes
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_RAY            = 8'h01;
  localparam logic [7:0] OP_CMD            = 8'h02;
  localparam logic [7:0] OP_WAIT           = 8'h03;
  localparam logic [7:0] OP_QUIET          = 8'h04;
  localparam logic [7:0] OP_APB_WRITE      = 8'h05;
  localparam logic [7:0] OP_APB_READ       = 8'h06;
  localparam logic [7:0] OP_APB_POLL       = 8'h07;
  localparam logic [7:0] OP_APB_COUNTER    = 8'h08;
  localparam logic [7:0] OP_MEM_COPY       = 8'h09;
  localparam logic [7:0] OP_L1_MODE        = 8'h0A;
  localparam logic [7:0] OP_PRESSURE       = 8'h0B;
  localparam logic [7:0] OP_RESET_MAIN     = 8'h0C;
  localparam logic [7:0] OP_RESET_APB      = 8'h0D;
  localparam logic [7:0] OP_L1_INJECT      = 8'h0E;
  localparam logic [7:0] OP_AHRES_INJECT   = 8'h0F;
  localparam logic [7:0] OP_PAUSE          = 8'h10;
  localparam logic [7:0] OP_SETUP          = 8'h12;
  localparam logic [7:0] OP_APB_BACKGROUND = 8'h13;
  localparam logic [7:0] OP_PRINT_MIX      = 8'h15;
  localparam logic [7:0] OP_DRAIN          = 8'h17;
  localparam logic [7:0] OP_WAIT_REQUESTS  = 8'h18;
  localparam logic [7:0] OP_WAIT_LOADED    = 8'h19;
  localparam logic [7:0] OP_RESET_EDGE     = 8'h1A;

  // command and ray conditions
  localparam int COND_NOW = 0;
  localparam int COND_LOADED = 1;
  localparam int COND_IDLE = 2;
  localparam int COND_QUIET = 3;
  localparam int COND_SLOT_IDLE = 1;
  localparam int COND_SLOT_RELEASED = 2;

  // bench counters, in register order from L1_DROPS (0x010)
  localparam int COUNT_L1_DROPS = 0;
  localparam int COUNT_AHIT_DROPS = 1;
  localparam int COUNT_RAYS_LOADED = 2;
  localparam int COUNT_RAYS_REJECTED = 3;
  localparam int COUNT_NODES = 4;
  localparam int COUNT_TRIANGLES = 5;
  localparam int COUNT_COMMITS = 6;
  localparam int COUNT_AHIT_REQUESTS = 7;
  localparam int COUNT_OMM_FILLS = 8;
  localparam int COUNTERS = 9;

  localparam logic [31:0] ID_VALUE = 32'h17010001;
  localparam logic [31:0] CONFIG_FIXED = 32'h0000_2080;

  // ---------------------------------------------------------------------------
  // clocks, resets and the design

  real  clk_period = 1.0;
  real  pclk_period = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  realtime clk_rise = -1.0;
  realtime pclk_rise = -1.0;

  logic         trv_cmd_valid;
  logic         trv_cmd_ready;
  logic [63:0]  trv_cmd_data;
  logic         trv_res_valid;
  logic         trv_res_ready;
  logic [63:0]  trv_res_data;
  logic         shd_ray_valid;
  logic         shd_ray_ready;
  logic [287:0] shd_ray_data;
  logic         shd_ahit_valid;
  logic         shd_ahit_ready;
  logic [135:0] shd_ahit_data;
  logic         shd_ahres_valid;
  logic         shd_ahres_ready;
  logic [12:0]  shd_ahres_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [47:0]  l1_req_data;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  salon_itu dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .pclk            (pclk),
      .presetn         (presetn),
      .trv_cmd_valid   (trv_cmd_valid),
      .trv_cmd_ready   (trv_cmd_ready),
      .trv_cmd_data    (trv_cmd_data),
      .trv_res_valid   (trv_res_valid),
      .trv_res_ready   (trv_res_ready),
      .trv_res_data    (trv_res_data),
      .shd_ray_valid   (shd_ray_valid),
      .shd_ray_ready   (shd_ray_ready),
      .shd_ray_data    (shd_ray_data),
      .shd_ahit_valid  (shd_ahit_valid),
      .shd_ahit_ready  (shd_ahit_ready),
      .shd_ahit_data   (shd_ahit_data),
      .shd_ahres_valid (shd_ahres_valid),
      .shd_ahres_ready (shd_ahres_ready),
      .shd_ahres_data  (shd_ahres_data),
      .l1_req_valid    (l1_req_valid),
      .l1_req_ready    (l1_req_ready),
      .l1_req_data     (l1_req_data),
      .l1_rsp_valid    (l1_rsp_valid),
      .l1_rsp_ready    (l1_rsp_ready),
      .l1_rsp_tag      (l1_rsp_tag),
      .l1_rsp_data     (l1_rsp_data),
      .apb_psel        (apb_psel),
      .apb_penable     (apb_penable),
      .apb_pwrite      (apb_pwrite),
      .apb_paddr       (apb_paddr),
      .apb_pwdata      (apb_pwdata),
      .apb_prdata      (apb_prdata),
      .apb_pready      (apb_pready),
      .apb_pslverr     (apb_pslverr),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (17'd0),
      .scan_out        (scan_out)
  );

  // L1 model controls
  logic [39:0] line_base = '0;
  int          l1_latency_min = 4;
  int          l1_latency_max = 4;
  logic        l1_reorder = 1'b0;
  logic        l1_hold = 1'b0;
  int          l1_request_ready_percent = 100;
  logic        l1_stale_all = 1'b0;
  logic        l1_inject = 1'b0;
  logic [7:0]  l1_inject_tag = '0;
  int          l1_inject_index = 0;
  logic        l1_copy = 1'b0;
  int          l1_copy_destination = 0;
  int          l1_copy_source = 0;
  logic [39:0] l1_rsp_address;
  logic        l1_rsp_stale;
  logic        l1_busy;
  int          l1_errors;

  l1_model u_l1 (
      .clk                   (clk),
      .req_valid             (l1_req_valid),
      .req_ready             (l1_req_ready),
      .req_data              (l1_req_data),
      .rsp_valid             (l1_rsp_valid),
      .rsp_ready             (l1_rsp_ready),
      .rsp_tag               (l1_rsp_tag),
      .rsp_data              (l1_rsp_data),
      .base                  (line_base),
      .latency_min           (l1_latency_min),
      .latency_max           (l1_latency_max),
      .reorder               (l1_reorder),
      .hold                  (l1_hold),
      .request_ready_percent (l1_request_ready_percent),
      .stale_all             (l1_stale_all),
      .inject                (l1_inject),
      .inject_tag            (l1_inject_tag),
      .inject_index          (l1_inject_index),
      .copy                  (l1_copy),
      .copy_destination      (l1_copy_destination),
      .copy_source           (l1_copy_source),
      .rsp_address           (l1_rsp_address),
      .rsp_stale             (l1_rsp_stale),
      .busy                  (l1_busy),
      .errors                (l1_errors)
  );

  // Drive the resets asynchronously, away from either clock edge.
  event main_reset_assert;
  event main_reset_release;
  event apb_reset_assert;
  event apb_reset_release;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Hold the assertions off until the power-on reset is released. Some runs start every
  // register from random state, reset copies included, so nothing holds before the reset
  // has acted, and from the release on every assertion must hold.
  initial begin
    $assertoff;
    wait (!rst_n);
    @(posedge rst_n);
    $asserton;
    $display("bench: assertions on from the release of rst_n at %0.3f ns", $realtime);
  end

  initial begin
    #0.2;
    #0.3;
    forever begin
      clk_rise = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      pclk_rise = $realtime;
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  initial forever begin
    @(main_reset_assert);
    #0.3;
    rst_n = 1'b0;
  end

  initial forever begin
    @(main_reset_release);
    #0.3;
    rst_n = 1'b1;
  end

  initial forever begin
    @(apb_reset_assert);
    #0.3;
    presetn = 1'b0;
  end

  initial forever begin
    @(apb_reset_release);
    #0.3;
    presetn = 1'b1;
  end

  // Assert one reset at a fraction of its clock's period after a rising edge, or after
  // apb_pready rises, so that it lands in the cycle in which an access completes.
  event    edge_reset_assert;
  bit      edge_reset_apb = 1'b0;
  bit      edge_reset_pready = 1'b0;
  int      edge_reset_percent = 0;

  initial forever begin
    @(edge_reset_assert);
    if (edge_reset_apb) begin
      if (edge_reset_pready) begin
        @(posedge apb_pready);
      end else begin
        @(posedge pclk);
      end
      #(pclk_period * real'(edge_reset_percent) / 100.0);
      presetn = 1'b0;
      $display("bench: presetn asserted at %0.3f ns, %0d%% of a pclk period after %0s", $realtime,
               edge_reset_percent, edge_reset_pready ? "apb_pready rose" : "a pclk edge");
    end else begin
      @(posedge clk);
      #(clk_period * real'(edge_reset_percent) / 100.0);
      rst_n = 1'b0;
      $display("bench: rst_n asserted at %0.3f ns, %0d%% of a clk period after an edge", $realtime,
               edge_reset_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // case data

  string        test_name;
  string        case_name;
  logic [127:0] program_memory [PROGRAM_WORDS];
  logic [319:0] ray_table [RAYS];
  logic [255:0] expect_table [COMMANDS];

  // The reset_edge run builds its program from the reset_main case and uses its data.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "box";
    end
    case_name = test_name == "reset_edge" ? "reset_main" : test_name;
    $readmemh($sformatf("tests/cases/%s.rays.hex", case_name), ray_table);
    $readmemh($sformatf("tests/cases/%s.exp.hex", case_name), expect_table);
  end

  // ---------------------------------------------------------------------------
  // errors and figures

  int errors = 0;
  int error_limit = 10;
  longint cycle = 0;
  longint last_progress = 0;
  bit finished = 1'b0;

  function automatic void report_error(string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Order binary32 bits as numbers, with both zeros equal.
  function automatic logic [31:0] f32_order(logic [31:0] x);
    if (x[30:0] == 0) return 32'h8000_0000;
    if (x[31]) return ~x;
    return x | 32'h8000_0000;
  endfunction

  function automatic bit f32_less(logic [31:0] a, logic [31:0] b);
    return f32_order(a) < f32_order(b);
  endfunction

  function automatic bit f32_same(logic [31:0] a, logic [31:0] b);
    return a == b || (a[30:0] == 0 && b[30:0] == 0);
  endfunction

  // ---------------------------------------------------------------------------
  // bench state

  int          lanes = 0;
  int          omm_first = 12288;
  bit          paused = 1'b0;
  int          result_ready_percent = 100;
  int          anyhit_ready_percent = 100;
  bit          result_pressure_used = 1'b0;
  int unsigned random_state = 32'h2545f491;

  // per command
  bit          issued [COMMANDS];
  bit          done [COMMANDS];
  bit          lost [COMMANDS];
  longint      line_cycle [COMMANDS];
  int          line_sequence [COMMANDS];
  longint      result_cycle [COMMANDS];
  bit          requested [COMMANDS];
  bit          responded [COMMANDS];
  bit          response_accept [COMMANDS];
  bit          response_end [COMMANDS];
  longint      response_due [COMMANDS];
  logic [2:0]  response_epoch [COMMANDS];
  bit          response_stale [COMMANDS];
  int          readout_words [COMMANDS];

  // per slot
  bit          slot_loaded [SLOTS];
  bit          slot_released [SLOTS];
  int          slot_pending_load [SLOTS];
  int          slot_outstanding [SLOTS];
  logic [31:0] slot_t [SLOTS];
  logic [31:0] slot_prim [SLOTS];
  logic [31:0] slot_u [SLOTS];
  logic [31:0] slot_v [SLOTS];
  bit          slot_end_sent [SLOTS];
  int          anyhit_queue [SLOTS][$];

  // lookups
  int          by_cookie [262144];
  int          by_prim [logic [39:0]];
  int          address_count [logic [39:0]];
  int          address_command [logic [39:0]];
  bit          tag_outstanding [32];

  // epochs
  bit          epoch_known = 1'b0;
  logic [2:0]  epoch = '0;
  bit          previous_epoch_known = 1'b0;
  logic [2:0]  previous_epoch = '0;

  // counts that the registers must match
  longint      counts [COUNTERS];
  int          anyhit_requests_total = 0;

  // drivers
  // Each queued ray or command records how many of the other kind its slot had queued
  // before it, so that the two ports keep program order for one slot.
  typedef struct {
    int index;
    int condition;
    int gap;
    int earlier;
  } queued_t;

  int          slot_rays_queued [SLOTS];
  int          slot_rays_sent [SLOTS];
  int          slot_commands_queued [SLOTS];
  int          slot_commands_sent [SLOTS];

  queued_t     ray_queue [$];
  queued_t     command_queue [$];
  bit          ray_presenting = 1'b0;
  bit          command_presenting = 1'b0;
  int          command_current = 0;
  int          command_gap = 0;
  longint      last_ray_transfer = -1000;
  bit          ahres_presenting = 1'b0;
  int          ahres_command = -1;
  int          ahres_slot = 0;
  logic [12:0] ahres_inject_queue [$];
  int          ahres_round_robin = 0;

  // readout in progress on the result port
  int          readout_active = -1;
  int          readout_next = 0;

  // output holding checks
  bit          last_res_pending = 1'b0;
  logic [63:0] last_res_data;
  bit          last_req_pending = 1'b0;
  logic [47:0] last_req_data;
  bit          last_ahit_pending = 1'b0;
  logic [135:0] last_ahit_data;

  // any-hit requests sent and not yet answered
  int          parked = 0;

  // resets
  bit          main_reset_active = 1'b0;
  int          main_reset_edges = 0;
  int          main_release_edges = 0;

  // figures
  int          max_latency = -1;
  int          latency_count = 0;
  longint      node_window_first = -1;
  longint      node_window_last = -1;
  longint      node_result_cycles [$];
  int          triangle_window_first = -1;
  int          triangle_window_last = -1;
  int          triangle_lines = 0;
  longint      port_window_first = -1;
  longint      port_window_last = -1;
  longint      port_busy [4];
  longint      port_busy_at_last [4];
  longint      wait_reason [5];
  longint      ray_port [4];
  longint      ray_port_at_last [4];
  longint      park_full_cycles = 0;
  int          park_full_commands = 0;
  int          park_full_nodes = 0;
  int          park_full_hits = 0;
  int          park_full_latency = -1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [7:0] command_slot(int id);
    return expect_table[id][61:54];
  endfunction

  function automatic logic [1:0] command_kind(int id);
    return expect_table[id][63:62];
  endfunction

  function automatic logic [39:0] prim_key(logic [7:0] slot, logic [31:0] prim);
    return {slot, prim};
  endfunction

  // Reorder the high-mask child order for a smaller mask.
  function automatic logic [7:0] derive_order(logic [7:0] order_high, logic [3:0] mask);
    logic [7:0] order;
    int position;
    order = '0;
    position = 0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] child;
      child = order_high[2 * k +: 2];
      if (mask[child]) begin
        order[2 * position +: 2] = child;
        position++;
      end
    end
    for (int child = 0; child < 4; child++) begin
      if (!mask[child]) begin
        order[2 * position +: 2] = 2'(child);
        position++;
      end
    end
    return order;
  endfunction

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int s = 0; s < SLOTS; s++) begin
      total += slot_outstanding[s];
      if (slot_pending_load[s] != 0) total++;
    end
    return total;
  endfunction

  function automatic bit shader_idle();
    if (ahres_presenting || ahres_inject_queue.size() != 0) return 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (anyhit_queue[s].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit drivers_idle();
    return ray_queue.size() == 0 && command_queue.size() == 0 && !ray_presenting && !command_presenting;
  endfunction

  function automatic bit everything_quiet();
    return drivers_idle() && total_outstanding() == 0 && shader_idle() && !l1_busy && !l1_inject;
  endfunction

  // ---------------------------------------------------------------------------
  // APB master on pclk

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_state_t  apb_state = APB_IDLE;
  bit          apb_request = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_request_expect;
  logic [31:0] apb_request_mask;
  int          apb_request_error;
  bit          apb_request_check;
  realtime     apb_request_after = 0.0;
  int          apb_done_count = 0;
  logic [31:0] apb_read_data;
  bit          apb_read_error;
  bit          apb_background = 1'b0;
  bit          apb_hold_in_reset = 1'b0;
  bit          apb_current_background;
  bit          apb_current_write;
  logic [11:0] apb_current_address;
  logic [31:0] apb_current_expect;
  logic [31:0] apb_current_mask;
  int          apb_current_error;
  bit          apb_current_check;
  int          apb_background_gap = 0;
  int          apb_background_count = 0;
  int          apb_reset_edges = 0;
  int          apb_abandon_count = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  function automatic void apb_post(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                   logic [31:0] mask, int error, bit check, realtime after);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_expect = expected;
    apb_request_mask = mask;
    apb_request_error = error;
    apb_request_check = check;
    apb_request_after = after;
    apb_request = 1'b1;
  endfunction

  always @(posedge pclk) begin
    bit answered_in_reset;

    // Let an access complete at the first edge after presetn is asserted, because
    // apb_pready leaves a register that clears only at that edge.
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    answered_in_reset = !presetn && apb_reset_edges == 1 && apb_state == APB_ACCESS && apb_pready;
    if (answered_in_reset) begin
      $display("apb: access to 0x%03h completed at the first pclk edge after presetn", apb_current_address);
    end
    if (!presetn && apb_reset_edges > 1 && apb_pready) begin
      report_error("apb_pready high while presetn is asserted");
    end

    if (!presetn && !answered_in_reset) begin
      if (apb_state != APB_IDLE) begin
        apb_state = APB_IDLE;
        if (!apb_current_background) begin
          $display("apb: access to 0x%03h abandoned by presetn", apb_current_address);
          apb_done_count++;
          apb_abandon_count++;
        end
      end
      apb_psel <= apb_hold_in_reset;
      apb_penable <= apb_hold_in_reset;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_request && $realtime >= apb_request_after) begin
            apb_request = 1'b0;
            apb_current_background = 1'b0;
            apb_current_write = apb_request_write;
            apb_current_address = apb_request_address;
            apb_current_expect = apb_request_expect;
            apb_current_mask = apb_request_mask;
            apb_current_error = apb_request_error;
            apb_current_check = apb_request_check;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_data;
            apb_state = APB_SETUP;
          end else if (apb_background && !apb_request && apb_background_gap == 0) begin
            apb_current_background = 1'b1;
            apb_current_write = 1'b0;
            apb_current_address = apb_background_count[0] ? 12'h00C : 12'h000;
            apb_current_expect = apb_background_count[0] ? CONFIG_FIXED : ID_VALUE;
            apb_current_mask = apb_background_count[0] ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
            apb_current_error = 0;
            apb_current_check = 1'b1;
            apb_background_count++;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'b0;
            apb_paddr <= apb_current_address;
            apb_state = APB_SETUP;
          end else begin
            if (apb_background_gap > 0) apb_background_gap--;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_state = APB_ACCESS;
        end
        APB_ACCESS: begin
          if (apb_pready) begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = APB_IDLE;
            if (apb_current_check) begin
              if (apb_current_error == 0 && apb_pslverr) begin
                report_error($sformatf("apb access to 0x%03h ended with pslverr", apb_current_address));
              end else if (apb_current_error == 1 && !apb_pslverr) begin
                report_error($sformatf("apb access to 0x%03h should end with pslverr", apb_current_address));
              end else if (!apb_current_write && !apb_pslverr &&
                           ((apb_prdata ^ apb_current_expect) & apb_current_mask) != 0) begin
                report_error($sformatf("apb read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                       apb_current_address, apb_prdata, apb_current_expect, apb_current_mask));
              end
            end
            if (apb_current_background) begin
              apb_background_gap = int'(next_random() % 7);
            end else begin
              apb_read_data = apb_prdata;
              apb_read_error = apb_pslverr;
              apb_done_count++;
            end
          end
        end
        default: apb_state = APB_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // output timing

  // Every output may change only in the time step of a rising edge of its own clock.
  // The check starts once the power-on reset has acted.
  bit edge_check_on = 1'b0;

  function automatic void check_edge(string port, bit on_pclk);
    realtime since;
    if (!edge_check_on) return;
    since = $realtime - (on_pclk ? pclk_rise : clk_rise);
    if (since > EDGE_TOLERANCE_NS) begin
      report_error($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising %0s edge", port, $realtime,
                             since, on_pclk ? "pclk" : "clk"));
    end
  endfunction

  always @(trv_cmd_ready) check_edge("trv_cmd_ready", 1'b0);
  always @(trv_res_valid) check_edge("trv_res_valid", 1'b0);
  always @(trv_res_data) check_edge("trv_res_data", 1'b0);
  always @(shd_ray_ready) check_edge("shd_ray_ready", 1'b0);
  always @(shd_ahit_valid) check_edge("shd_ahit_valid", 1'b0);
  always @(shd_ahit_data) check_edge("shd_ahit_data", 1'b0);
  always @(shd_ahres_ready) check_edge("shd_ahres_ready", 1'b0);
  always @(l1_req_valid) check_edge("l1_req_valid", 1'b0);
  always @(l1_req_data) check_edge("l1_req_data", 1'b0);
  always @(l1_rsp_ready) check_edge("l1_rsp_ready", 1'b0);
  always @(apb_prdata) check_edge("apb_prdata", 1'b1);
  always @(apb_pready) check_edge("apb_pready", 1'b1);
  always @(apb_pslverr) check_edge("apb_pslverr", 1'b1);
  always @(scan_out[15:0]) check_edge("scan_out[15:0]", 1'b0);
  always @(scan_out[16]) check_edge("scan_out[16]", 1'b1);

  // ---------------------------------------------------------------------------
  // monitors

  // Clear what the block forgets at rst_n: tests in flight, tags and parked candidates.
  task automatic forget_main_state();
    for (int id = 0; id < COMMANDS; id++) begin
      if (issued[id] && !done[id]) lost[id] = 1'b1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_loaded[s] = 1'b0;
      slot_released[s] = 1'b1;
      slot_pending_load[s] = 0;
      slot_outstanding[s] = 0;
      slot_end_sent[s] = 1'b0;
      foreach (anyhit_queue[s][i]) response_stale[anyhit_queue[s][i]] = 1'b1;
    end
    if (ahres_presenting && ahres_command >= 0) response_stale[ahres_command] = 1'b1;
    parked = 0;
    for (int k = 0; k < 262144; k++) by_cookie[k] = -1;
    by_prim.delete();
    address_count.delete();
    address_command.delete();
    for (int k = 0; k < 32; k++) tag_outstanding[k] = 1'b0;
    for (int k = 0; k < COUNTERS; k++) counts[k] = 0;
    if (epoch_known) begin
      previous_epoch = epoch;
      previous_epoch_known = 1'b1;
    end
    epoch_known = 1'b0;
    readout_active = -1;
    last_res_pending = 1'b0;
    last_req_pending = 1'b0;
    last_ahit_pending = 1'b0;
  endtask

  function automatic void learn_epoch(logic [2:0] seen, string where);
    if (!epoch_known) begin
      if (previous_epoch_known && seen != previous_epoch + 3'd1) begin
        report_error($sformatf("%s epoch %0d after a reset, expected %0d", where, seen, previous_epoch + 3'd1));
      end
      epoch = seen;
      epoch_known = 1'b1;
    end else if (seen != epoch) begin
      report_error($sformatf("%s epoch %0d, current epoch %0d", where, seen, epoch));
    end
  endfunction

  task automatic monitor_l1_request();
    logic [7:0] tag;
    logic [39:0] address;
    if (!(l1_req_valid && l1_req_ready)) return;
    last_progress = cycle;
    tag = l1_req_data[47:40];
    address = l1_req_data[39:0];
    learn_epoch(tag[7:5], "L1 request");
    if (tag_outstanding[tag[4:0]]) begin
      report_error($sformatf("L1 tag %0d reused while outstanding", tag[4:0]));
    end
    tag_outstanding[tag[4:0]] = 1'b1;
    if (address - line_base >= 40'(omm_first)) counts[COUNT_OMM_FILLS]++;

    // A triangle that may go to the shader reserves an entry before its line request, and
    // every entry is held while all of them wait for the shader. The command itself may
    // still be taken into the port register.
    if (parked >= PARK_ENTRIES && address_count.exists(address) && address_count[address] == 1) begin
      int id;
      id = address_command[address];
      if (command_kind(id) == 2'd1 && !expect_table[id][50]) begin
        report_error($sformatf("line of triangle command %0d (ray %0d) requested with %0d candidates parked", id,
                               command_slot(id), parked));
      end
    end
  endtask

  task automatic monitor_l1_response();
    logic [39:0] address;
    if (!(l1_rsp_valid && l1_rsp_ready)) return;
    last_progress = cycle;
    if (l1_rsp_stale) begin
      counts[COUNT_L1_DROPS]++;
      return;
    end
    if (!tag_outstanding[l1_rsp_tag[4:0]]) begin
      report_error($sformatf("L1 response tag %0d not outstanding in the bench", l1_rsp_tag[4:0]));
    end
    tag_outstanding[l1_rsp_tag[4:0]] = 1'b0;
    address = l1_rsp_address;
    if (address_count.exists(address) && address_count[address] == 1) begin
      int id;
      id = address_command[address];
      if (line_cycle[id] < 0) begin
        line_cycle[id] = cycle;
        line_sequence[id] = triangle_lines;
      end
    end
    if (address_count.exists(address) && address_count[address] > 0) begin
      triangle_lines++;
    end
  endtask

  task automatic monitor_anyhit_request();
    logic [7:0] slot;
    logic [31:0] t;
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] prim;
    logic [39:0] key;
    int id;
    if (!(shd_ahit_valid && shd_ahit_ready)) return;
    last_progress = cycle;
    counts[COUNT_AHIT_REQUESTS]++;
    anyhit_requests_total++;
    parked++;
    slot = shd_ahit_data[7:0];
    t = shd_ahit_data[39:8];
    u = shd_ahit_data[71:40];
    v = shd_ahit_data[103:72];
    prim = shd_ahit_data[135:104];
    learn_epoch({v[31], u[31], t[31]}, "any-hit request");
    key = prim_key(slot, prim);
    if (!by_prim.exists(key)) begin
      report_error($sformatf("any-hit request for ray %0d primitive %0d matches no triangle test", slot, prim));
      return;
    end
    id = by_prim[key];
    if (!expect_table[id][69] || !expect_table[id][67]) begin
      report_error($sformatf("command %0d (ray %0d) should not reach the any-hit port", id, slot));
    end
    if (t[30:0] != expect_table[id][126:96] || u[30:0] != expect_table[id][158:128] ||
        v[30:0] != expect_table[id][190:160]) begin
      report_error($sformatf("any-hit request of command %0d: t u v %08h %08h %08h, expected %08h %08h %08h",
                             id, t & 32'h7FFFFFFF, u & 32'h7FFFFFFF, v & 32'h7FFFFFFF,
                             expect_table[id][127:96], expect_table[id][159:128], expect_table[id][191:160]));
    end
    if (requested[id]) begin
      report_error($sformatf("second any-hit request for command %0d", id));
    end
    requested[id] = 1'b1;
    response_due[id] = cycle + longint'(expect_table[id][239:224]);
    response_epoch[id] = {v[31], u[31], t[31]};
    response_stale[id] = 1'b0;
    anyhit_queue[slot].push_back(id);
  endtask

  task automatic monitor_anyhit_response();
    if (!(shd_ahres_valid && shd_ahres_ready)) return;
    last_progress = cycle;
    ahres_presenting = 1'b0;
    if (ahres_command < 0) begin
      counts[COUNT_AHIT_DROPS]++;
      void'(ahres_inject_queue.pop_front());
      return;
    end
    void'(anyhit_queue[ahres_slot].pop_front());
    if (response_stale[ahres_command]) begin
      counts[COUNT_AHIT_DROPS]++;
      return;
    end
    responded[ahres_command] = 1'b1;
    parked--;
    response_accept[ahres_command] = expect_table[ahres_command][72];
    response_end[ahres_command] = expect_table[ahres_command][73];
    if (expect_table[ahres_command][73]) slot_end_sent[ahres_slot] = 1'b1;
  endtask

  task automatic monitor_ray();
    int index;
    logic [7:0] slot;
    if (!(shd_ray_valid && shd_ray_ready)) return;
    last_progress = cycle;
    if (cycle - last_ray_transfer < 15) begin
      report_error($sformatf("rays accepted %0d cycles apart", cycle - last_ray_transfer));
    end
    last_ray_transfer = cycle;
    index = ray_queue[0].index;
    void'(ray_queue.pop_front());
    ray_presenting = 1'b0;
    slot = ray_table[index][7:0];
    slot_rays_sent[slot]++;
    if (slot_pending_load[slot] != 0) begin
      report_error($sformatf("bench sent a second ray for slot %0d", slot));
    end
    slot_pending_load[slot] = index + 1;
  endtask

  task automatic monitor_command();
    int id;
    logic [7:0] slot;
    logic [9:0] cookie;
    if (!(trv_cmd_valid && trv_cmd_ready)) return;
    last_progress = cycle;
    id = command_current;
    command_presenting = 1'b0;
    void'(command_queue.pop_front());
    slot = command_slot(id);
    slot_commands_sent[slot]++;
    cookie = expect_table[id][49:40];
    if (by_cookie[{slot, cookie}] >= 0) begin
      report_error($sformatf("bench reused cookie %0d of ray %0d", cookie, slot));
    end
    by_cookie[{slot, cookie}] = id;
    issued[id] = 1'b1;
    if (parked >= PARK_ENTRIES) begin
      park_full_commands++;
    end else if (expect_table[id][254]) begin
      report_error($sformatf("command %0d (ray %0d) accepted with only %0d candidates parked", id, slot, parked));
    end
    if (expect_table[id][64]) begin
      if (port_window_first < 0) begin
        port_window_first = cycle;
        for (int k = 0; k < 4; k++) begin
          port_busy[k] = 0;
          ray_port[k] = 0;
        end
      end
      port_window_last = cycle;
      port_busy_at_last = port_busy;
      ray_port_at_last = ray_port;
    end
    line_cycle[id] = -1;
    line_sequence[id] = -1;
    slot_outstanding[slot] += command_kind(id) == 2'd2 ? 4 : 1;
    if (command_kind(id) == 2'd1) begin
      logic [39:0] address;
      address = expect_table[id][39:0];
      by_prim[prim_key(slot, expect_table[id][223:192])] = id;
      address_count[address] = address_count.exists(address) ? address_count[address] + 1 : 1;
      address_command[address] = id;
    end
  endtask

  task automatic finish_command(int id);
    logic [7:0] slot;
    slot = command_slot(id);
    done[id] = 1'b1;
    result_cycle[id] = cycle;
    by_cookie[{slot, expect_table[id][49:40]}] = -1;
    if (command_kind(id) == 2'd1) begin
      logic [39:0] address;
      address = expect_table[id][39:0];
      by_prim.delete(prim_key(slot, expect_table[id][223:192]));
      if (address_count.exists(address)) address_count[address] = address_count[address] - 1;
    end
  endtask

  task automatic check_node(int id, logic [42:0] payload);
    logic [255:0] e;
    logic [3:0] mask;
    logic [7:0] order;
    e = expect_table[id];
    mask = payload[3:0];
    order = payload[11:4];
    counts[COUNT_NODES]++;
    if (payload[42:12] != 0) report_error($sformatf("node result %0d has payload bits above 11 set", id));
    if ((mask & ~e[83:80]) != 0 || (e[79:76] & ~mask) != 0) begin
      report_error($sformatf("node command %0d (ray %0d) mask %b, expected from %b to %b",
                             id, e[61:54], mask, e[79:76], e[83:80]));
    end else if (order != derive_order(e[95:88], mask)) begin
      report_error($sformatf("node command %0d (ray %0d) order %h, expected %h", id, e[61:54], order,
                             derive_order(e[95:88], mask)));
    end
    if ((e[87:84] & ~mask) != 0) begin
      report_error($sformatf("node command %0d misses a child that the exact test hits (%b)", id, e[87:84]));
    end
    if (e[64]) begin
      if (node_window_first < 0) node_window_first = cycle;
      node_window_last = cycle;
    end
    node_result_cycles.push_back(cycle);
    if (parked >= PARK_ENTRIES) park_full_nodes++;
  endtask

  task automatic check_triangle(int id, logic [42:0] payload);
    logic [255:0] e;
    logic [1:0] outcome;
    bit end_search;
    bit went;
    logic [7:0] slot;
    string name;
    e = expect_table[id];
    outcome = payload[1:0];
    end_search = payload[2];
    went = payload[3];
    slot = e[61:54];
    name = $sformatf("triangle command %0d (ray %0d, primitive %0d)", id, slot, e[223:192]);
    counts[COUNT_TRIANGLES]++;
    if (payload[42:4] != 0) report_error({name, " has payload bits above 3 set"});
    if (!e[65]) begin
      if (outcome != 2'd0 || went || end_search) begin
        report_error($sformatf("%s: outcome %0d any-hit %0d, expected a miss", name, outcome, went));
      end
    end else if (outcome == 2'd3) begin
      if (!e[69] || !e[67]) report_error({name, ": discarded but it cannot reach the any-hit port"});
      if (!slot_end_sent[slot]) report_error({name, ": discarded with no end of search sent for its ray"});
      if (requested[id] && !responded[id] && !response_stale[id]) begin
        report_error({name, ": cancelled entry freed before its own response"});
      end
    end else if (went) begin
      if (!e[69] || !e[67]) report_error({name, ": went to the any-hit port"});
      if (!requested[id] || !responded[id]) begin
        report_error({name, ": any-hit result before its request and response"});
      end else begin
        if (outcome == 2'd0) report_error({name, ": any-hit candidate reported as a miss"});
        if (end_search != response_end[id]) report_error({name, ": end-of-search bit differs from the response"});
        if (outcome == 2'd1 && !response_accept[id]) report_error({name, ": ignored candidate committed"});
        if (outcome == 2'd2 && response_accept[id] && !e[71]) begin
          report_error({name, ": accepted candidate not committed although it is the closest"});
        end
      end
    end else begin
      if (end_search) report_error({name, ": end-of-search bit without an any-hit response"});
      if (requested[id]) report_error({name, ": request sent but the result says it did not go to the any-hit port"});
      if (outcome == 2'd0) begin
        if (e[66] && !e[68]) report_error({name, ": passing candidate never reached the any-hit port"});
        if (e[66] && e[68] && e[70]) report_error({name, ": passing opaque candidate reported as a miss"});
      end else begin
        if (!e[68] || !e[70] || !e[67]) begin
          report_error($sformatf("%s: outcome %0d without the any-hit port, not allowed here", name, outcome));
        end
        if (outcome == 2'd2 && !e[71]) report_error({name, ": closest candidate not committed"});
      end
    end
    if (outcome == 2'd1) begin
      counts[COUNT_COMMITS]++;
      if (!f32_less(e[127:96], slot_t[slot])) begin
        report_error($sformatf("%s: commit at t %08h is not below the last commit %08h", name, e[127:96],
                               slot_t[slot]));
      end
      slot_t[slot] = e[127:96];
      slot_prim[slot] = e[223:192];
      slot_u[slot] = e[159:128];
      slot_v[slot] = e[191:160];
      if (!went && !result_pressure_used && line_cycle[id] >= 0) begin
        int latency;
        latency = int'(cycle - line_cycle[id]);
        latency_count++;
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT) begin
          report_error($sformatf("%s: opaque hit committed %0d cycles after its line", name, latency));
        end
        if (parked >= PARK_ENTRIES) begin
          park_full_hits++;
          if (latency > park_full_latency) park_full_latency = latency;
        end
      end else if (e[254]) begin
        report_error({name, ": opaque hit with the park full but no latency measured"});
      end
    end
    if (e[64] && outcome == 2'd0 && !went && line_sequence[id] >= 0) begin
      if (triangle_window_first < 0 || cycle < result_cycle[triangle_window_first]) triangle_window_first = id;
      if (triangle_window_last < 0 || cycle >= result_cycle[triangle_window_last]) triangle_window_last = id;
    end
  endtask

  task automatic check_readout(int id, logic [42:0] payload);
    logic [255:0] e;
    logic [7:0] slot;
    logic [31:0] expected;
    int word;
    e = expect_table[id];
    slot = e[61:54];
    word = int'(payload[33:32]);
    if (payload[42:34] != 0) report_error($sformatf("readout %0d has payload bits above 33 set", id));
    if (word != readout_words[id]) begin
      report_error($sformatf("readout %0d word %0d, expected word %0d", id, word, readout_words[id]));
    end
    if (e[74]) begin
      case (word)
        0: expected = slot_t[slot];
        1: expected = slot_prim[slot];
        2: expected = slot_u[slot];
        default: expected = slot_v[slot];
      endcase
    end else begin
      case (word)
        0: expected = e[127:96];
        1: expected = e[223:192];
        2: expected = e[159:128];
        default: expected = e[191:160];
      endcase
    end
    if (word == 1 ? payload[31:0] != expected : !f32_same(payload[31:0], expected)) begin
      report_error($sformatf("readout %0d of ray %0d word %0d is %08h, expected %08h", id, slot, word,
                             payload[31:0], expected));
    end
    if (!e[74] && word == 0 && !f32_same(slot_t[slot], expected)) begin
      report_error($sformatf("ray %0d commits reported t %08h but the readout expects %08h", slot,
                             slot_t[slot], expected));
    end
    if (!e[74]) begin
      case (word)
        0: slot_t[slot] = expected;
        1: slot_prim[slot] = expected;
        2: slot_u[slot] = expected;
        default: slot_v[slot] = expected;
      endcase
    end
    readout_words[id]++;
    slot_end_sent[slot] = 1'b0;
  endtask

  task automatic check_load(logic [7:0] slot, logic [2:0] kind, logic [9:0] cookie, logic [42:0] payload);
    int index;
    logic [319:0] ray;
    int reason;
    if (slot_pending_load[slot] == 0) begin
      report_error($sformatf("load result for slot %0d with no ray sent", slot));
      return;
    end
    index = slot_pending_load[slot] - 1;
    slot_pending_load[slot] = 0;
    ray = ray_table[index];
    reason = int'(ray[291:288]);
    if (cookie != ray[273:264]) report_error($sformatf("load result of slot %0d has cookie %0d", slot, cookie));
    if (reason == 0) begin
      counts[COUNT_RAYS_LOADED]++;
      if (kind != 3'd4 || payload != 0) begin
        report_error($sformatf("ray %0d of slot %0d: result kind %0d reason %0d, expected loaded", index, slot,
                               kind, payload[2:0]));
      end
      slot_loaded[slot] = 1'b1;
      slot_released[slot] = 1'b0;
      slot_end_sent[slot] = 1'b0;
      slot_t[slot] = ray[263:232];
      slot_prim[slot] = 32'hFFFF_FFFF;
      slot_u[slot] = '0;
      slot_v[slot] = '0;
    end else begin
      counts[COUNT_RAYS_REJECTED]++;
      if (kind != 3'd5 || payload != 43'(reason)) begin
        report_error($sformatf("ray %0d of slot %0d: result kind %0d payload %0d, expected rejected for %0d",
                               index, slot, kind, payload, reason));
      end
    end
  endtask

  task automatic monitor_result();
    logic [2:0] kind;
    logic [7:0] slot;
    logic [9:0] cookie;
    logic [42:0] payload;
    int id;
    if (!(trv_res_valid && trv_res_ready)) return;
    last_progress = cycle;
    kind = trv_res_data[63:61];
    slot = trv_res_data[60:53];
    cookie = trv_res_data[52:43];
    payload = trv_res_data[42:0];

    // The four readout words leave back to back.
    if (readout_active >= 0) begin
      if (kind != 3'd2 || {slot, cookie} != {command_slot(readout_active), expect_table[readout_active][49:40]}) begin
        report_error($sformatf("result kind %0d of ray %0d between the words of readout %0d", kind, slot,
                               readout_active));
        readout_active = -1;
      end
    end

    if (kind == 3'd4 || kind == 3'd5) begin
      check_load(slot, kind, cookie, payload);
      return;
    end
    if (kind > 3'd5) begin
      report_error($sformatf("result of unknown kind %0d", kind));
      return;
    end
    id = by_cookie[{slot, cookie}];
    if (id < 0 || command_kind(id) != kind[1:0]) begin
      report_error($sformatf("result kind %0d for ray %0d cookie %0d matches no command", kind, slot, cookie));
      return;
    end
    slot_outstanding[slot]--;
    if (expect_table[id][254] && parked < PARK_ENTRIES) begin
      report_error($sformatf("result of command %0d (ray %0d) with only %0d candidates parked", id, slot, parked));
    end
    case (kind)
      3'd0: check_node(id, payload);
      3'd1: check_triangle(id, payload);
      3'd2: check_readout(id, payload);
      default: begin
        if (payload != 0) report_error($sformatf("release result of ray %0d has a payload", slot));
        foreach (anyhit_queue[slot][i]) begin
          if (!response_stale[anyhit_queue[slot][i]]) begin
            report_error($sformatf("ray %0d released before its any-hit responses", slot));
          end
        end
        slot_released[slot] = 1'b1;
        slot_loaded[slot] = 1'b0;
        slot_end_sent[slot] = 1'b0;
      end
    endcase
    if (kind == 3'd2) begin
      if (readout_words[id] == 4) begin
        readout_active = -1;
        finish_command(id);
      end else begin
        readout_active = id;
      end
    end else begin
      finish_command(id);
    end
  endtask

  // A sender holds valid and data until the transfer.
  task automatic check_output_holding();
    if (last_res_pending && (!trv_res_valid || trv_res_data != last_res_data)) begin
      report_error("trv_res_valid or data changed before the transfer");
    end
    last_res_pending = trv_res_valid && !trv_res_ready;
    last_res_data = trv_res_data;
    if (last_req_pending && (!l1_req_valid || l1_req_data != last_req_data)) begin
      report_error("l1_req_valid or data changed before the transfer");
    end
    last_req_pending = l1_req_valid && !l1_req_ready;
    last_req_data = l1_req_data;
    if (last_ahit_pending && (!shd_ahit_valid || shd_ahit_data != last_ahit_data)) begin
      report_error("shd_ahit_valid or data changed before the transfer");
    end
    last_ahit_pending = shd_ahit_valid && !shd_ahit_ready;
    last_ahit_data = shd_ahit_data;
  endtask

  // ---------------------------------------------------------------------------
  // drivers

  function automatic bit command_condition(int id, int condition, int earlier);
    logic [7:0] slot;
    slot = command_slot(id);
    if (slot_rays_sent[slot] < earlier) return 1'b0;
    case (condition)
      COND_LOADED: return slot_loaded[slot] && slot_pending_load[slot] == 0;
      COND_IDLE: return slot_loaded[slot] && slot_pending_load[slot] == 0 && slot_outstanding[slot] == 0;
      COND_QUIET: return total_outstanding() == 0 && shader_idle();
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit ray_condition(int index, int condition, int earlier);
    logic [7:0] slot;
    slot = ray_table[index][7:0];
    if (slot_commands_sent[slot] < earlier) return 1'b0;
    case (condition)
      COND_SLOT_IDLE: return slot_outstanding[slot] == 0 && slot_pending_load[slot] == 0;
      COND_SLOT_RELEASED: return slot_released[slot] && slot_pending_load[slot] == 0;
      default: return 1'b1;
    endcase
  endfunction

  // Pick the next any-hit response: each ray answers in request order, rays in any order.
  function automatic bit response_ready(int slot);
    int id;
    int after;
    id = anyhit_queue[slot][0];
    if (cycle < response_due[id]) return 1'b0;

    // Hold a response until another command's result, which must not depend on it.
    after = int'(expect_table[id][253:240]) - 1;
    if (after >= 0 && !done[after] && !lost[after] && !response_stale[id]) begin
      if (cycle < response_due[id] + ANSWER_WAIT_LIMIT) return 1'b0;
      report_error($sformatf("command %0d (ray %0d) still has no result %0d cycles after the any-hit request of command %0d was due",
                             after, command_slot(after), ANSWER_WAIT_LIMIT, id));
    end
    if (response_stale[id] && expect_table[id][75] && cycle < response_due[id] + 3000) begin
      foreach (anyhit_queue[slot][i]) begin
        if (!response_stale[anyhit_queue[slot][i]]) return 1'b1;
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_inputs();
    // rays
    if (!ray_presenting && !paused && ray_queue.size() != 0 &&
        ray_condition(ray_queue[0].index, ray_queue[0].condition, ray_queue[0].earlier)) begin
      ray_presenting = 1'b1;
      shd_ray_data <= ray_table[ray_queue[0].index][287:0];
    end
    shd_ray_valid <= ray_presenting;

    // commands
    if (!command_presenting && !paused && command_queue.size() != 0 &&
        command_condition(command_queue[0].index, command_queue[0].condition, command_queue[0].earlier)) begin
      if (command_gap < command_queue[0].gap) begin
        command_gap++;
      end else begin
        command_gap = 0;
        command_presenting = 1'b1;
        command_current = command_queue[0].index;
        trv_cmd_data <= expect_table[command_queue[0].index][63:0];
      end
    end
    trv_cmd_valid <= command_presenting;

    // any-hit responses
    if (!ahres_presenting) begin
      if (ahres_inject_queue.size() != 0) begin
        ahres_presenting = 1'b1;
        ahres_command = -1;
        shd_ahres_data <= ahres_inject_queue[0];
      end else begin
        for (int k = 0; k < SLOTS && !ahres_presenting; k++) begin
          int slot;
          slot = (ahres_round_robin + k) % SLOTS;
          if (anyhit_queue[slot].size() != 0 && response_ready(slot)) begin
            int id;
            id = anyhit_queue[slot][0];
            ahres_presenting = 1'b1;
            ahres_command = id;
            ahres_slot = slot;
            ahres_round_robin = (slot + 1) % SLOTS;
            shd_ahres_data <= {response_epoch[id], expect_table[id][73], expect_table[id][72], 8'(slot)};
          end
        end
      end
    end
    shd_ahres_valid <= ahres_presenting;

    // backpressure on the outputs
    trv_res_ready <= (next_random() % 100) < result_ready_percent;
    shd_ahit_ready <= (next_random() % 100) < anyhit_ready_percent;
  endtask

  // ---------------------------------------------------------------------------
  // program

  int          pc = 0;
  int          boot_step = 0;
  longint      wait_until = -1;
  int          step = 0;
  int          apb_seen = 0;
  int          poll_count = 0;
  longint      reset_started = 0;
  longint      reset_length = 0;
  int          reset_abandons = 0;
  int          program_length = 0;
  logic [127:0] case_program [PROGRAM_WORDS];

  function automatic bit apb_complete();
    return apb_done_count != apb_seen;
  endfunction

  task automatic start_apb(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                           logic [31:0] mask, int error, bit check, realtime after);
    apb_seen = apb_done_count;
    apb_post(write, address, data, expected, mask, error, check, after);
  endtask

  task automatic load_program();
    string file;
    if (test_name == "workload") begin
      if (lanes == 3) begin
        $display("note: 3 box lanes are outside the slot plan, so the 2-lane workload is used");
      end
      file = $sformatf("tests/cases/workload_lanes%0d.prog.hex", lanes == 1 ? 1 : 2);
    end else begin
      file = $sformatf("tests/cases/%s.prog.hex", case_name);
    end
    $display("bench: test %s, program %s, %0d box lanes", test_name, file, lanes);
    $readmemh(file, program_memory);
    if (test_name == "reset_edge") begin
      build_reset_edge_program();
    end
  endtask

  function automatic void add_op(logic [7:0] code, logic [23:0] a, logic [31:0] b);
    program_memory[program_length] = {code, a, b, 64'd0};
    program_length++;
  endfunction

  // Run the whole case, then replay its first traffic block once for each reset, with the
  // reset placed in its traffic, and once more to the end without one.
  task automatic build_reset_edge_program();
    int traffic_end;
    int case_end;
    int rounds;
    int on_apb [10] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    int in_pready [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    int percent [10] = '{10, 20, 50, 80, 10, 20, 50, 80, 20, 80};
    int traffic_cycles [10] = '{200, 450, 700, 950, 300, 550, 800, 1050, 400, 650};
    int reset_cycles [10] = '{40, 60, 40, 60, 6, 9, 6, 9, 6, 9};
    for (int k = 0; k < PROGRAM_WORDS; k++) case_program[k] = program_memory[k];

    // Find the traffic block: rays and commands after the setup and the L1 mode
    traffic_end = 2;
    while (traffic_end < PROGRAM_WORDS && (case_program[traffic_end][127:120] == OP_RAY ||
                                           case_program[traffic_end][127:120] == OP_CMD)) begin
      traffic_end++;
    end
    if (case_program[0][127:120] != OP_SETUP || case_program[1][127:120] != OP_L1_MODE ||
        case_program[traffic_end][127:120] != OP_QUIET || traffic_end < 40) begin
      report_error($sformatf("%s program does not start with a traffic block", case_name));
    end

    case_end = 0;
    while (case_end < PROGRAM_WORDS - 1 && case_program[case_end][127:120] != OP_END) case_end++;

    program_length = 0;
    for (int k = 0; k < case_end; k++) program_memory[program_length++] = case_program[k];
    add_op(OP_QUIET, 24'd0, 32'd0);
    rounds = 0;
    for (int round = 0; round <= 10; round++) begin
      program_memory[program_length++] = case_program[1];
      for (int k = 2; k < traffic_end; k++) program_memory[program_length++] = case_program[k];
      if (round < 10) begin
        add_op(OP_WAIT, 24'(traffic_cycles[round]), 32'd0);
        add_op(OP_RESET_EDGE, 24'(percent[round] | on_apb[round] << 8 | in_pready[round] << 9),
               32'(reset_cycles[round]));
        rounds++;
      end
      add_op(OP_QUIET, 24'd0, 32'd0);
    end

    // Counters since the last rst_n, across the presetn rounds
    for (int k = COUNT_L1_DROPS; k <= COUNT_COMMITS; k++) add_op(OP_APB_COUNTER, 24'(k), 32'd0);
    add_op(OP_END, 24'd0, 32'd0);
    $display("bench: reset_edge program of %0d steps, the %0d steps of %s, then %0d resets in its first traffic block of %0d steps",
             program_length, case_end, case_name, rounds, traffic_end - 2);
  endtask

  // Clear what an earlier pass of the program left for a command that is queued again
  task automatic clear_command(int id);
    issued[id] = 1'b0;
    done[id] = 1'b0;
    lost[id] = 1'b0;
    line_cycle[id] = -1;
    line_sequence[id] = -1;
    result_cycle[id] = 0;
    requested[id] = 1'b0;
    responded[id] = 1'b0;
    response_accept[id] = 1'b0;
    response_end[id] = 1'b0;
    response_due[id] = 0;
    response_epoch[id] = '0;
    response_stale[id] = 1'b0;
    readout_words[id] = 0;
  endtask

  // Withdraw the queued rays and commands, as the shader and the traversal unit do while
  // rst_n is asserted
  task automatic withdraw_traffic();
    foreach (command_queue[i]) lost[command_queue[i].index] = 1'b1;
    $display("bench: %0d rays and %0d commands withdrawn", ray_queue.size(), command_queue.size());
    command_queue.delete();
    ray_queue.delete();
    command_presenting = 1'b0;
    ray_presenting = 1'b0;
    command_gap = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_rays_queued[s] = slot_rays_sent[s];
      slot_commands_queued[s] = slot_commands_sent[s];
    end
  endtask

  // Run the bench's start: release the resets and read the configuration.
  task automatic boot();
    case (boot_step)
      0: begin
        if (cycle == 20) -> apb_reset_release;
        if (cycle == 30) begin
          -> main_reset_release;
          boot_step = 1;
        end
      end
      1: begin
        if (rst_n && presetn) begin
          start_apb(1'b0, 12'h000, '0, ID_VALUE, 32'hFFFF_FFFF, 0, 1'b1, $realtime);
          boot_step = 2;
        end
      end
      2: begin
        if (apb_complete()) begin
          start_apb(1'b0, 12'h00C, '0, CONFIG_FIXED, 32'hFFFF_FFFC, 0, 1'b1, $realtime);
          boot_step = 3;
        end
      end
      3: begin
        if (apb_complete()) begin
          lanes = int'(apb_read_data[1:0]);
          if (lanes == 0) begin
            report_error("CONFIG gives zero box lanes");
            lanes = 1;
          end
          load_program();
          boot_step = 4;
        end
      end
      default: ;
    endcase
  endtask

  task automatic execute();
    logic [127:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    bit advance;
    int executed;
    executed = 0;
    forever begin
      if (pc >= PROGRAM_WORDS || executed > 256) return;
      op = program_memory[pc];
      code = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      advance = 1'b0;
      case (code)
        OP_SETUP: begin
          line_base = {b[7:0], c};
          omm_first = int'(d);
          advance = 1'b1;
        end
        OP_RAY: begin
          queued_t entry;
          logic [7:0] slot;
          slot = ray_table[a][7:0];
          entry.index = int'(a);
          entry.condition = int'(b);
          entry.gap = 0;
          entry.earlier = slot_commands_queued[slot];
          slot_rays_queued[slot]++;
          ray_queue.push_back(entry);
          advance = 1'b1;
        end
        OP_CMD: begin
          queued_t entry;
          logic [7:0] slot;
          slot = command_slot(int'(a));
          clear_command(int'(a));
          entry.index = int'(a);
          entry.condition = int'(b);
          entry.gap = int'(c);
          entry.earlier = slot_rays_queued[slot];
          slot_commands_queued[slot]++;
          command_queue.push_back(entry);
          advance = 1'b1;
        end
        OP_WAIT: begin
          if (wait_until < 0) wait_until = cycle + longint'(a);
          if (cycle >= wait_until) begin
            wait_until = -1;
            advance = 1'b1;
          end
        end
        OP_QUIET: advance = everything_quiet();
        OP_DRAIN: advance = drivers_idle();
        OP_WAIT_REQUESTS: advance = anyhit_requests_total >= int'(a);
        OP_WAIT_LOADED: advance = slot_loaded[a[7:0]] && slot_pending_load[a[7:0]] == 0;
        OP_APB_WRITE, OP_APB_READ: begin
          if (step == 0) begin
            start_apb(code == OP_APB_WRITE, b[11:0], c, c, code == OP_APB_WRITE ? 32'h0 : d, int'(a), 1'b1,
                      $realtime);
            step = 1;
          end else if (apb_complete()) begin
            if (code == OP_APB_WRITE && !apb_read_error && b[11:0] >= 12'h010 && b[11:0] <= 12'h034) begin
              if (b[11:0] <= 12'h030) counts[(b[11:0] - 12'h010) >> 2] = 0;
            end
            step = 0;
            advance = 1'b1;
          end
        end
        OP_APB_POLL: begin
          if (step == 0) begin
            start_apb(1'b0, b[11:0], '0, '0, '0, 0, 1'b0, $realtime);
            step = 1;
          end else if (apb_complete()) begin
            step = 0;
            if ((apb_read_data & d) == c && !apb_read_error) begin
              poll_count = 0;
              advance = 1'b1;
            end else if (++poll_count > 2000) begin
              report_error($sformatf("register 0x%03h never reached 0x%08h", b[11:0], c));
              poll_count = 0;
              advance = 1'b1;
            end
          end
        end
        OP_APB_COUNTER: begin
          if (step == 0) begin
            logic [11:0] address;
            address = 12'h010 + 12'(a) * 12'd4;
            start_apb(1'b0, address, '0, 32'(counts[a]), 32'hFFFF_FFFF, 0, 1'b1, $realtime);
            step = 1;
          end else if (apb_complete()) begin
            $display("counter 0x%03h reads %0d, bench counted %0d", 12'h010 + 12'(a) * 12'd4, apb_read_data,
                     counts[a]);
            step = 0;
            advance = 1'b1;
          end
        end
        OP_MEM_COPY: begin
          l1_copy <= 1'b1;
          l1_copy_destination <= int'(a);
          l1_copy_source <= int'(b);
          advance = 1'b1;
        end
        OP_L1_MODE: begin
          l1_latency_min <= int'(a);
          l1_latency_max <= int'(b);
          l1_reorder <= c[0];
          l1_hold <= c[1];
          l1_request_ready_percent <= int'(d);
          advance = 1'b1;
        end
        OP_PRESSURE: begin
          result_ready_percent = int'(a);
          anyhit_ready_percent = int'(b);
          if (a < 100) result_pressure_used = 1'b1;
          advance = 1'b1;
        end
        OP_PAUSE: begin
          paused = a[0];
          advance = 1'b1;
        end
        OP_L1_INJECT: begin
          l1_inject <= 1'b1;
          l1_inject_tag <= a[7:0];
          l1_inject_index <= int'(b);
          advance = 1'b1;
        end
        OP_AHRES_INJECT: begin
          ahres_inject_queue.push_back(a[12:0]);
          advance = 1'b1;
        end
        OP_APB_BACKGROUND: begin
          apb_background = a[0];
          advance = 1'b1;
        end
        OP_PRINT_MIX: begin
          $display("%s ray mix: %0d rays, K = %0d triangle tests and P = %0d passing candidates a ray, 5(3 + P) = %0d <= 6K = %0d",
                   test_name, a, b, c, 5 * (3 + c), 6 * b);
          advance = 1'b1;
        end
        OP_RESET_MAIN: begin
          case (step)
            0: begin
              $display("bench: rst_n asserted at cycle %0d", cycle);
              -> main_reset_assert;
              reset_started = cycle;
              reset_length = longint'(a);
              paused = 1'b0;
              l1_hold <= 1'b0;
              step = 1;
            end
            1: begin
              if (!rst_n) begin
                start_apb(1'b1, 12'h004, 32'h0, '0, '0, 1, 1'b1, $realtime);
                step = 2;
              end
            end
            2: begin
              if (apb_complete() && cycle >= reset_started + reset_length) begin
                -> main_reset_release;
                start_apb(1'b0, 12'h000, '0, ID_VALUE, 32'hFFFF_FFFF, 0, 1'b1, $realtime + 0.31);
                step = 3;
              end
            end
            3: begin
              if (apb_complete()) begin
                step = 0;
                advance = 1'b1;
              end
            end
            default: step = 0;
          endcase
        end
        OP_RESET_APB: begin
          case (step)
            0: begin
              start_apb(1'b0, 12'h000, '0, ID_VALUE, '0, 2, 1'b0, $realtime);
              apb_hold_in_reset = 1'b1;
              step = 1;
            end
            1: begin
              if (apb_state == APB_ACCESS || apb_complete()) begin
                $display("bench: presetn asserted at cycle %0d", cycle);
                -> apb_reset_assert;
                reset_started = cycle;
                step = 2;
              end
            end
            2: begin
              if (cycle >= reset_started + longint'(real'(a) * pclk_period / clk_period)) begin
                -> apb_reset_release;
                step = 3;
              end
            end
            3: begin
              if (presetn) begin
                apb_seen = apb_done_count;
                apb_hold_in_reset = 1'b0;
                start_apb(1'b0, b[11:0], '0, c, 32'hFFFF_FFFF, 0, 1'b1, $realtime);
                step = 4;
              end
            end
            4: begin
              if (apb_complete()) begin
                step = 0;
                advance = 1'b1;
              end
            end
            default: step = 0;
          endcase
        end
        OP_RESET_EDGE: begin
          bit on_apb;
          bit in_pready;
          on_apb = a[8];
          in_pready = a[9];
          case (step)
            // Read ID once results and an L1 line or an any-hit request are in flight, and
            // place the reset in the access, or in its last cycle
            0: begin
              if ((total_outstanding() >= 2 && (l1_busy || parked > 0)) || everything_quiet()) begin
                $display("bench: cycle %0d, %0d results, %0d any-hit requests, L1 busy %0d, ray %0d and command %0d offered",
                         cycle, total_outstanding(), parked, l1_busy, ray_presenting, command_presenting);
                start_apb(1'b0, 12'h000, '0, ID_VALUE, 32'hFFFF_FFFF, in_pready ? 0 : 2, 1'b1, $realtime);
                apb_hold_in_reset = on_apb;
                reset_abandons = apb_abandon_count;
                edge_reset_apb = on_apb;
                edge_reset_pready = in_pready;
                edge_reset_percent = int'(a[7:0]);
                step = 1;
              end
            end
            1: begin
              if (apb_state == APB_ACCESS) begin
                $display("bench: %0s %0d%% into a cycle of %0s, in an ID read", on_apb ? "presetn" : "rst_n", a[7:0],
                         in_pready ? "apb_pready" : on_apb ? "pclk" : "clk");
                -> edge_reset_assert;
                step = 2;
              end
            end
            2: begin
              if (on_apb ? !presetn : !rst_n) begin
                reset_started = cycle;
                if (!on_apb) withdraw_traffic();
                step = 3;
              end
            end

            // Release presetn, or try a write while clk is in reset
            3: begin
              if (on_apb) begin
                if (cycle >= reset_started + longint'(real'(b) * pclk_period / clk_period)) begin
                  -> apb_reset_release;
                  step = 4;
                end
              end else if (apb_complete()) begin
                start_apb(1'b1, 12'h004, 32'h0, '0, '0, 1, 1'b1, $realtime);
                step = 4;
              end
            end

            // Read ID in the first cycle after the reset
            4: begin
              if (on_apb) begin
                if (presetn) begin
                  if (in_pready && apb_abandon_count != reset_abandons) begin
                    report_error("ID read answered in the pclk cycle in which presetn was asserted was abandoned");
                  end
                  apb_hold_in_reset = 1'b0;
                  start_apb(1'b0, 12'h000, '0, ID_VALUE, 32'hFFFF_FFFF, 0, 1'b1, $realtime);
                  step = 5;
                end
              end else if (apb_complete() && cycle >= reset_started + longint'(b)) begin
                -> main_reset_release;
                start_apb(1'b0, 12'h000, '0, ID_VALUE, 32'hFFFF_FFFF, 0, 1'b1, $realtime + 0.31);
                step = 5;
              end
            end
            5: begin
              if (apb_complete()) begin
                step = 0;
                advance = 1'b1;
              end
            end
            default: step = 0;
          endcase
        end
        OP_END: begin
          if (everything_quiet() && !apb_request && apb_state == APB_IDLE) begin
            finish_run();
          end
          return;
        end
        default: begin
          report_error($sformatf("unknown program opcode %02h at %0d", code, pc));
          advance = 1'b1;
        end
      endcase
      if (!advance) return;
      pc++;
      executed++;
      last_progress = cycle;
    end
  endtask

  // Print what the block still owes, for a watchdog report.
  task automatic report_outstanding();
    int shown;
    shown = 0;
    for (int s = 0; s < SLOTS && shown < 8; s++) begin
      if (slot_pending_load[s] != 0) begin
        $display("bench: slot %0d waits for the load result of ray %0d", s, slot_pending_load[s] - 1);
        shown++;
      end
    end
    for (int id = 0; id < COMMANDS && shown < 8; id++) begin
      if (issued[id] && !done[id] && !lost[id]) begin
        $display("bench: command %0d (kind %0d, ray %0d) has no result, line %0s, any-hit request %0d response %0d",
                 id, command_kind(id), command_slot(id), line_cycle[id] >= 0 ? "taken" : "not seen",
                 requested[id], responded[id]);
        shown++;
      end
    end
    if (command_queue.size() != 0) begin
      $display("bench: next command %0d, kind %0d, ray %0d, condition %0d", command_queue[0].index,
               command_kind(command_queue[0].index), command_slot(command_queue[0].index),
               command_queue[0].condition);
    end
    if (ray_queue.size() != 0) begin
      $display("bench: next ray %0d for slot %0d, condition %0d", ray_queue[0].index,
               ray_table[ray_queue[0].index][7:0], ray_queue[0].condition);
    end
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int id = 0; id < COMMANDS; id++) begin
      if (issued[id] && !done[id] && !lost[id]) begin
        if (missing < 5) report_error($sformatf("command %0d never gave its result", id));
        missing++;
      end
    end
    for (int k = 0; k < 32; k++) begin
      if (tag_outstanding[k]) report_error($sformatf("L1 tag %0d still outstanding at the end", k));
    end
    errors += l1_errors;
    if (park_full_cycles > 0) begin
      $display("park full for %0d cycles: %0d commands accepted, %0d node results, %0d opaque hits committed, worst opaque latency %0d cycles",
               park_full_cycles, park_full_commands, park_full_nodes, park_full_hits, park_full_latency);
    end
    if (max_latency >= 0) begin
      $display("opaque hits measured: %0d", latency_count);
      $display("FIGURE opaque_latency_cycles %0d", max_latency);
    end
    if (port_window_last > port_window_first) begin
      $display("command port over the window (%0d cycles): %0d transfers, %0d held by the block, %0d waiting for a load result or an idle ray, %0d with nothing queued",
               port_window_last - port_window_first, port_busy_at_last[0], port_busy_at_last[1],
               port_busy_at_last[2], port_busy_at_last[3]);
      $display("ray port over the window: %0d transfers, %0d held by the block, %0d waiting for a released slot, %0d with nothing queued",
               ray_port_at_last[0], ray_port_at_last[1], ray_port_at_last[2], ray_port_at_last[3]);
      $display("command waits by reason over the run: gap %0d, loaded %0d, idle %0d, quiet %0d, ray order %0d",
               wait_reason[0], wait_reason[1], wait_reason[2], wait_reason[3], wait_reason[4]);
    end
    if (node_window_first >= 0 && node_window_last > node_window_first) begin
      int nodes;
      nodes = 0;
      foreach (node_result_cycles[i]) begin
        if (node_result_cycles[i] >= node_window_first && node_result_cycles[i] <= node_window_last) nodes++;
      end
      $display("box window: cycles %0d to %0d, %0d node results, %0d box lanes", node_window_first,
               node_window_last, nodes, lanes);
      $display("FIGURE box_interval_cycles %0.3f",
               real'(node_window_last - node_window_first) * real'(lanes) / (4.0 * real'(nodes - 1)));
    end
    if (triangle_window_first >= 0 && triangle_window_last >= 0 &&
        line_sequence[triangle_window_last] > line_sequence[triangle_window_first]) begin
      longint span;
      int tests;
      span = result_cycle[triangle_window_last] - result_cycle[triangle_window_first];
      tests = line_sequence[triangle_window_last] - line_sequence[triangle_window_first];
      $display("triangle window: cycles %0d to %0d, %0d triangle tests", result_cycle[triangle_window_first],
               result_cycle[triangle_window_last], tests);
      $display("FIGURE triangle_interval_cycles %0.3f", real'(span) / real'(tests));
    end
    $display("bench: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // main clock process

  initial begin
    shd_ray_valid = 1'b0;
    shd_ray_data = '0;
    trv_cmd_valid = 1'b0;
    trv_cmd_data = '0;
    shd_ahres_valid = 1'b0;
    shd_ahres_data = '0;
    trv_res_ready = 1'b0;
    shd_ahit_ready = 1'b0;
    for (int k = 0; k < 262144; k++) by_cookie[k] = -1;
    for (int id = 0; id < COMMANDS; id++) clear_command(id);
    for (int s = 0; s < SLOTS; s++) begin
      slot_loaded[s] = 1'b0;
      slot_released[s] = 1'b1;
      slot_pending_load[s] = 0;
      slot_outstanding[s] = 0;
      slot_t[s] = 32'h7F80_0000;
      slot_prim[s] = '1;
      slot_u[s] = '0;
      slot_v[s] = '0;
      slot_end_sent[s] = 1'b0;
      slot_rays_queued[s] = 0;
      slot_rays_sent[s] = 0;
      slot_commands_queued[s] = 0;
      slot_commands_sent[s] = 0;
    end
    for (int k = 0; k < 32; k++) tag_outstanding[k] = 1'b0;
    for (int k = 0; k < COUNTERS; k++) counts[k] = 0;
    for (int k = 0; k < 4; k++) begin
      port_busy[k] = 0;
      port_busy_at_last[k] = 0;
      ray_port[k] = 0;
      ray_port_at_last[k] = 0;
    end
    for (int k = 0; k < 5; k++) wait_reason[k] = 0;
    last_res_data = '0;
    last_req_data = '0;
    last_ahit_data = '0;
    apb_read_data = '0;
    apb_read_error = 1'b0;
    apb_current_background = 1'b0;
    apb_current_address = '0;
  end

  always @(posedge clk) begin
    cycle++;
    l1_copy <= 1'b0;
    l1_inject <= 1'b0;

    // Count the edges since rst_n was asserted or released
    if (!rst_n) begin
      main_reset_edges++;
      main_release_edges = 0;
    end else begin
      main_reset_edges = 0;
      if (main_release_edges <= READY_RETURN_EDGES) main_release_edges++;
    end

    // The port registers clear at the first edge after rst_n is asserted and the units one
    // edge later, so a transfer may still be taken at that first edge. The readies rise at
    // the fourth edge after the release, so the fifth is the first to see them high. The
    // power-on reset is given two edges to act first, because gate-level runs start from
    // random state.
    if (cycle > 2) begin
      edge_check_on = 1'b1;
      if (!rst_n && main_reset_edges > 1 && (trv_cmd_ready || shd_ray_ready || shd_ahres_ready || l1_rsp_ready ||
                                             trv_res_valid || shd_ahit_valid || l1_req_valid)) begin
        report_error($sformatf("ready or valid high in reset: cmd %0d ray %0d ahres %0d l1 %0d, res %0d ahit %0d req %0d",
                               trv_cmd_ready, shd_ray_ready, shd_ahres_ready, l1_rsp_ready, trv_res_valid,
                               shd_ahit_valid, l1_req_valid));
      end
      if (rst_n && main_release_edges < READY_RETURN_EDGES &&
          (trv_cmd_ready || shd_ray_ready || shd_ahres_ready || l1_rsp_ready)) begin
        report_error($sformatf("ready high %0d edges after rst_n was released: cmd %0d ray %0d ahres %0d l1 %0d",
                               main_release_edges, trv_cmd_ready, shd_ray_ready, shd_ahres_ready, l1_rsp_ready));
      end
      if (rst_n && main_release_edges == READY_RETURN_EDGES &&
          !(trv_cmd_ready && shd_ray_ready && shd_ahres_ready && l1_rsp_ready)) begin
        report_error($sformatf("ready still low %0d edges after rst_n was released: cmd %0d ray %0d ahres %0d l1 %0d",
                               main_release_edges, trv_cmd_ready, shd_ray_ready, shd_ahres_ready, l1_rsp_ready));
      end
    end

    if (!rst_n) begin
      if (!main_reset_active) begin
        main_reset_active = 1'b1;
        forget_main_state();
      end
      l1_stale_all <= 1'b1;
    end else begin
      main_reset_active = 1'b0;
      l1_stale_all <= 1'b0;
      monitor_l1_request();
      monitor_l1_response();
      monitor_anyhit_request();
      monitor_anyhit_response();
      monitor_ray();
      monitor_command();
      monitor_result();
      check_output_holding();
    end

    // Classify command port cycles, to tell bench waits from block stalls in the window.
    if (trv_cmd_valid && trv_cmd_ready) port_busy[0]++;
    else if (trv_cmd_valid) port_busy[1]++;
    else if (command_queue.size() != 0) begin
      port_busy[2]++;
      if (slot_rays_sent[command_slot(command_queue[0].index)] < command_queue[0].earlier) wait_reason[4]++;
      else wait_reason[command_queue[0].condition]++;
    end
    else port_busy[3]++;

    if (parked >= PARK_ENTRIES) park_full_cycles++;

    if (shd_ray_valid && shd_ray_ready) ray_port[0]++;
    else if (shd_ray_valid) ray_port[1]++;
    else if (ray_queue.size() != 0) ray_port[2]++;
    else ray_port[3]++;

    drive_inputs();
    if (boot_step < 4) begin
      boot();
    end else begin
      execute();
    end

    if (cycle % 5000 == 0) begin
      $display("bench: cycle %0d, program step %0d, %0d results outstanding, %0d errors", cycle, pc,
               total_outstanding(), errors);
    end

    if (errors >= error_limit && !finished) begin
      $display("bench: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
    if ((cycle - last_progress > STALL_LIMIT || cycle > CYCLE_LIMIT) && !finished) begin
      $display("bench: watchdog at cycle %0d, program step %0d (opcode %02h), %0d results outstanding",
               cycle, pc, program_memory[pc][127:120], total_outstanding());
      $display("bench: %0d rays and %0d commands queued, L1 busy %0d, shader idle %0d", ray_queue.size(),
               command_queue.size(), l1_busy, shader_idle());
      report_outstanding();
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  end

endmodule
