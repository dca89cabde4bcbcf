// Salon-ITU top smoke test

module salon_itu_smoke_tb #(
    parameter int BOX_LANES = 1
);

  import salon_pkg::*;

  localparam int TIMEOUT = 4000;
  localparam int BURST = 60;
  localparam int TRIANGLE_WAIT_LIMIT = 8;
  localparam int WARM_UP = 4;
  localparam int NODE_INTERVAL = (4 + BOX_LANES - 1) / BOX_LANES;
  localparam int PARKED_RAYS = 32;
  localparam int OPAQUE_RAYS = 8;
  localparam int PARKED_NODES = 40;
  localparam int OPAQUE_LATENCY_LIMIT = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         trv_cmd_valid = 1'b0;
  logic         trv_cmd_ready;
  logic [63:0]  trv_cmd_data = '0;
  logic         trv_res_valid;
  logic         trv_res_ready = 1'b1;
  logic [63:0]  trv_res_data;
  logic         shd_ray_valid = 1'b0;
  logic         shd_ray_ready;
  logic [287:0] shd_ray_data = '0;
  logic         shd_ahit_valid;
  logic         shd_ahit_ready = 1'b1;
  logic [135:0] shd_ahit_data;
  logic         shd_ahres_valid = 1'b0;
  logic         shd_ahres_ready;
  logic [12:0]  shd_ahres_data = '0;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b1;
  logic [47:0]  l1_req_data;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  int           errors = 0;
  int           cycle = 0;
  result_t      results [$];
  logic [47:0]  l1_pending [$];
  int           l1_due [$];
  logic [135:0] ahit_pending [$];
  logic [63:0]  commands [$];
  logic         command_taken = 1'b0;
  int           burst_triangles = 0;
  int           last_ray_cycle = -1;
  int           worst_ray_gap = 0;
  logic         timing_rays = 1'b0;
  logic         shader_silent = 1'b0;
  int           triangle_line_cycle = 0;
  int           commit_cycle = 0;
  int           worst_opaque_latency = 0;

  // burst measurements
  int           triangle_lines [$];
  int           triangle_takes = 0;
  int           first_triangle_take = 0;
  int           last_triangle_take = 0;
  int           node_takes = 0;
  int           first_node_take = 0;
  int           last_node_take = 0;
  int           worst_triangle_wait = 0;
  logic         measuring = 1'b0;

  salon_itu #(.BOX_LANES(BOX_LANES)) dut (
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
      .scan_in         ('0),
      .scan_out        (scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Build the memory image: a node at line 0x100, a triangle at line 0x200
  function automatic logic [511:0] line_at(input logic [39:0] address);
    logic [511:0] line;
    line = '0;
    if (address == 40'h100) begin
      line[95:0]    = {32'h0, 32'h0, 32'h0};
      line[119:96]  = {8'hF9, 8'hF9, 8'hF9};
      line[167:120] = {8'd128, 8'd128, 8'd128, 8'd0, 8'd0, 8'd0};
      line[215:168] = {8'd128, 8'd128, 8'd128, 8'd0, 8'd0, 8'd64};
      line[315:312] = 4'b0011;
    end else if (address == 40'h200) begin
      line[95:0]    = {32'h00000000, 32'h00000000, 32'h00000000};
      line[191:96]  = {32'h00000000, 32'h00000000, 32'h3F800000};
      line[287:192] = {32'h00000000, 32'h3F800000, 32'h00000000};
      line[319:288] = 32'h00001234;
      line[320]     = 1'b1;
    end
    return line;
  endfunction

  // Model the L1: take every request and answer it 12 cycles later, in order
  always @(posedge clk) begin
    if (l1_req_valid && l1_req_ready) begin
      l1_pending.push_back(l1_req_data);
      l1_due.push_back(cycle + 12);
    end
    if (l1_rsp_valid && l1_rsp_ready) begin
      l1_rsp_valid <= 1'b0;
      if (l1_rsp_data[320]) begin
        triangle_lines.push_back(cycle);
        triangle_line_cycle = cycle;
      end
    end
  end

  // Time the hand-over of each triangle and the node jobs
  always @(posedge clk) begin
    if (dut.tri_valid && dut.tri_ready) begin
      if (triangle_lines.size() != 0) begin
        if (cycle - triangle_lines[0] > worst_triangle_wait) begin
          worst_triangle_wait = cycle - triangle_lines[0];
        end
        void'(triangle_lines.pop_front());
      end
      if (measuring) begin
        if (triangle_takes == WARM_UP) begin
          first_triangle_take = cycle;
        end
        last_triangle_take = cycle;
        triangle_takes++;
      end
    end
    if (dut.node_valid && dut.node_ready && measuring) begin
      if (node_takes == WARM_UP) begin
        first_node_take = cycle;
      end
      last_node_take = cycle;
      node_takes++;
    end
  end

  always @(negedge clk) begin
    if (!l1_rsp_valid && l1_pending.size() != 0 && l1_due[0] <= cycle) begin
      l1_rsp_valid <= 1'b1;
      l1_rsp_tag   <= l1_pending[0][47:40];
      l1_rsp_data  <= line_at(l1_pending[0][39:0]);
      void'(l1_pending.pop_front());
      void'(l1_due.pop_front());
    end
  end

  // Note the cycle of each record write
  always @(posedge clk) begin
    if (dut.rec_write) begin
      commit_cycle = cycle;
    end
  end

  // Take every any-hit request and accept it, unless the shader is told to stay silent
  always @(posedge clk) begin
    if (shd_ahit_valid && shd_ahit_ready) begin
      ahit_pending.push_back(shd_ahit_data);
    end
    if (shd_ahres_valid && shd_ahres_ready) begin
      shd_ahres_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (!shd_ahres_valid && !shader_silent && ahit_pending.size() != 0) begin
      shd_ahres_valid <= 1'b1;
      shd_ahres_data  <= {ahit_pending[0][103], ahit_pending[0][71], ahit_pending[0][39], 1'b0, 1'b1,
                          ahit_pending[0][7:0]};
      void'(ahit_pending.pop_front());
    end
  end

  // Collect results, with the port held off one cycle in four
  always @(posedge clk) begin
    if (trv_res_valid && trv_res_ready) begin
      results.push_back(trv_res_data);
    end
  end

  always @(negedge clk) begin
    trv_res_ready <= (cycle % 4) != 3;
  end

  // Check the ray port's spacing
  always @(posedge clk) begin
    if (shd_ray_valid && shd_ray_ready) begin
      if (last_ray_cycle >= 0 && cycle - last_ray_cycle < 15) begin
        $display("FAIL: rays taken %0d cycles apart", cycle - last_ray_cycle);
        errors++;
      end
      if (timing_rays && last_ray_cycle >= 0 && cycle - last_ray_cycle > worst_ray_gap) begin
        worst_ray_gap = cycle - last_ray_cycle;
      end
      last_ray_cycle = cycle;
    end
  end

  // Check that no port accepts in reset
  always @(posedge clk) begin
    if (!rst_n && (trv_cmd_ready || shd_ray_ready || l1_rsp_ready || shd_ahres_ready)) begin
      $display("FAIL: a ready is high in reset at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (!apb_pready) begin
      $display("FAIL: APB access to 0x%03h never completed", address);
      errors++;
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error != expect_error || (!expect_error && value != expected)) begin
      $display("FAIL: APB read 0x%03h gave 0x%08h error %0d, expected 0x%08h error %0d",
               address, value, error, expected, expect_error);
      errors++;
    end else begin
      $display("  APB read 0x%03h = 0x%08h error %0d", address, value, error);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    if (error) begin
      $display("FAIL: APB write 0x%03h gave an error", address);
      errors++;
    end
  endtask

  task automatic send_ray(input logic [7:0] slot, input logic [95:0] origin, input logic [95:0] direction,
                          input logic [31:0] tmin, input logic [31:0] tmax, input logic [9:0] cookie,
                          input logic [13:0] reserved);
    @(negedge clk);
    shd_ray_valid <= 1'b1;
    shd_ray_data  <= {reserved, cookie, tmax, tmin, direction, origin, slot};
    do begin
      @(posedge clk);
    end while (!shd_ray_ready);
    @(negedge clk);
    shd_ray_valid <= 1'b0;
  endtask

  // Drive queued commands back to back
  always @(posedge clk) begin
    command_taken <= trv_cmd_valid && trv_cmd_ready;
  end

  always @(negedge clk) begin
    if (command_taken) begin
      trv_cmd_valid = 1'b0;
      command_taken = 1'b0;
    end
    if (!trv_cmd_valid && commands.size() != 0) begin
      trv_cmd_valid = 1'b1;
      trv_cmd_data  = commands.pop_front();
    end
  end

  task automatic queue_command(input logic [1:0] kind, input logic [7:0] ray, input logic [3:0] flags,
                               input logic [9:0] cookie, input logic [39:0] address);
    commands.push_back({kind, ray, flags, cookie, address});
  endtask

  task automatic send_command(input logic [1:0] kind, input logic [7:0] ray, input logic [3:0] flags,
                              input logic [9:0] cookie, input logic [39:0] address);
    queue_command(kind, ray, flags, cookie, address);
    do begin
      @(posedge clk);
    end while (commands.size() != 0 || trv_cmd_valid);
  endtask

  function automatic logic burst_triangle(input int index);
    return (BOX_LANES == 1) ? (index % 5 == 1 || index % 5 == 3) : (index % 4 == 1);
  endfunction

  // Wait for one result of a kind and cookie, and return it
  task automatic wait_result(input logic [2:0] kind, input logic [9:0] cookie, input string name,
                             output result_t found, output logic seen);
    int waited;
    seen   = 1'b0;
    waited = 0;
    while (!seen && waited < TIMEOUT) begin
      for (int i = 0; i < results.size(); i++) begin
        if (!seen && results[i].kind == kind && results[i].cookie == cookie) begin
          found = results[i];
          results.delete(i);
          seen = 1'b1;
        end
      end
      if (!seen) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!seen) begin
      $display("FAIL: no %s result (kind %0d, cookie 0x%03h) within %0d cycles", name, kind, cookie, TIMEOUT);
      errors++;
    end else begin
      $display("  %s result: ray %0d payload 0x%011h", name, found.ray, found.payload);
    end
  endtask

  task automatic expect_payload(input result_t found, input logic seen, input logic [42:0] expected,
                                input string name);
    if (seen && found.payload != expected) begin
      $display("FAIL: %s payload 0x%011h, expected 0x%011h", name, found.payload, expected);
      errors++;
    end
  endtask

  task automatic expect_readout(input logic [7:0] ray, input logic [9:0] cookie, input logic [127:0] expected);
    result_t     found;
    logic        seen;
    send_command(CMD_READOUT, ray, 4'd0, cookie, 40'd0);
    for (int word = 0; word < 4; word++) begin
      wait_result(RES_READOUT, cookie, $sformatf("readout word %0d", word), found, seen);
      expect_payload(found, seen, {9'd0, 2'(word), expected[32 * word +: 32]}, "readout");
    end
  endtask

  initial begin
    result_t     found;
    logic        seen;
    logic [31:0] value;
    logic        error;
    real         node_interval;
    real         triangle_interval;

    $display("Reset");
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge clk);

    $display("Registers");
    apb_expect(12'h000, 32'h17010001, 1'b0);
    apb_expect(12'h00C, 32'h00002080 | 32'(BOX_LANES), 1'b0);
    apb_expect(12'h004, 32'h00000001, 1'b0);
    apb_expect(12'h040, 32'h00000000, 1'b1);
    apb_write(12'h004, 32'h0);
    apb_expect(12'h004, 32'h00000000, 1'b0);
    apb_write(12'h004, 32'h1);

    $display("Ray loads");
    send_ray(8'd3, {32'hBF800000, 32'h3E800000, 32'h3E800000}, {32'h3F800000, 32'h0, 32'h0},
             32'h80000000, 32'h42C80000, 10'h003, 14'd0);
    timing_rays = 1'b1;
    send_ray(8'd5, '0, {32'h3F800000, 32'h0, 32'h0}, 32'h0, 32'h3F800000, 10'h005, 14'h0001);
    send_ray(8'd6, {32'h0, 32'h7FC00000, 32'h0}, {32'h3F800000, 32'h0, 32'h0}, 32'h0, 32'h3F800000,
             10'h006, 14'd0);
    send_ray(8'd7, '0, {32'h80000000, 32'h00000001, 32'h0}, 32'h0, 32'h3F800000, 10'h007, 14'd0);
    send_ray(8'd8, '0, {32'h3F800000, 32'h0, 32'h0}, 32'h40000000, 32'h3F800000, 10'h008, 14'd0);
    timing_rays = 1'b0;
    $display("  rays taken at most %0d cycles apart", worst_ray_gap);
    if (worst_ray_gap != 15) begin
      $display("FAIL: back-to-back rays were taken %0d cycles apart, expected 15", worst_ray_gap);
      errors++;
    end
    wait_result(RES_REJECTED, 10'h005, "reserved bits", found, seen);
    expect_payload(found, seen, 43'd4, "reserved bits");
    wait_result(RES_REJECTED, 10'h006, "NaN origin", found, seen);
    expect_payload(found, seen, 43'd1, "NaN origin");
    wait_result(RES_REJECTED, 10'h007, "zero direction", found, seen);
    expect_payload(found, seen, 43'd2, "zero direction");
    wait_result(RES_REJECTED, 10'h008, "tmin above tmax", found, seen);
    expect_payload(found, seen, 43'd3, "tmin above tmax");
    wait_result(RES_LOADED, 10'h003, "ray 3 loaded", found, seen);

    $display("Readout after load");
    expect_readout(8'd3, 10'h031, {32'h0, 32'h0, 32'hFFFFFFFF, 32'h42C80000});

    $display("Node and triangle tests");
    send_command(CMD_NODE, 8'd3, 4'b0000, 10'h011, 40'h100);
    send_command(CMD_TRIANGLE, 8'd3, 4'b0001, 10'h022, 40'h200);
    wait_result(RES_NODE, 10'h011, "node", found, seen);
    expect_payload(found, seen, 43'hE41, "node");
    wait_result(RES_TRIANGLE, 10'h022, "triangle", found, seen);
    expect_payload(found, seen, 43'd1, "triangle");

    $display("Readout after the hit");
    expect_readout(8'd3, 10'h032, {32'h3E800000, 32'h3F000000, 32'h00001234, 32'h3F800000});

    $display("Rejected ray into a loaded slot");
    send_ray(8'd3, '0, '0, 32'h0, 32'h3F800000, 10'h009, 14'd0);
    wait_result(RES_REJECTED, 10'h009, "zero direction", found, seen);
    expect_payload(found, seen, 43'd2, "zero direction");
    expect_readout(8'd3, 10'h035, {32'h3E800000, 32'h3F000000, 32'h00001234, 32'h3F800000});

    $display("Stale L1 response");
    @(negedge clk);
    wait (!l1_rsp_valid);
    l1_rsp_valid <= 1'b1;
    l1_rsp_tag   <= {dut.epoch + 3'd1, 5'd9};
    l1_rsp_data  <= '0;
    repeat (20) @(posedge clk);

    $display("Release");
    send_command(CMD_RELEASE, 8'd3, 4'd0, 10'h033, 40'd0);
    wait_result(RES_RELEASED, 10'h033, "release", found, seen);

    $display("Burst of node and triangle tests");
    send_ray(8'd3, {32'hBF800000, 32'h3E800000, 32'h3E800000}, {32'h3F800000, 32'h0, 32'h0},
             32'h0, 32'h42C80000, 10'h003, 14'd0);
    wait_result(RES_LOADED, 10'h003, "ray 3 loaded", found, seen);
    measuring = 1'b1;
    for (int i = 0; i < BURST; i++) begin
      if (burst_triangle(i)) begin
        queue_command(CMD_TRIANGLE, 8'd3, 4'b0001, 10'(10'h100 + i), 40'h200);
        burst_triangles++;
      end else begin
        queue_command(CMD_NODE, 8'd3, 4'b0000, 10'(10'h100 + i), 40'h100);
      end
    end
    for (int i = 0; i < BURST; i++) begin
      if (burst_triangle(i)) begin
        wait_result(RES_TRIANGLE, 10'(10'h100 + i), $sformatf("burst %0d triangle", i), found, seen);
        expect_payload(found, seen, (i == 1) ? 43'd1 : 43'd2, "burst triangle");
      end else begin
        wait_result(RES_NODE, 10'(10'h100 + i), $sformatf("burst %0d node", i), found, seen);
      end
    end
    measuring = 1'b0;
    node_interval     = real'(last_node_take - first_node_take) / real'(node_takes - WARM_UP - 1);
    triangle_interval = real'(last_triangle_take - first_triangle_take) / real'(triangle_takes - WARM_UP - 1);
    $display("  after %0d jobs of each: a node job every %0.2f cycles, a triangle every %0.2f cycles",
             WARM_UP, node_interval, triangle_interval);
    $display("  worst wait from triangle line to hand-over: %0d cycles", worst_triangle_wait);
    if (node_interval > real'(NODE_INTERVAL) || triangle_interval > 6.0) begin
      $display("FAIL: the burst ran below the rated box or triangle rate");
      errors++;
    end
    if (worst_triangle_wait > TRIANGLE_WAIT_LIMIT) begin
      $display("FAIL: a triangle line waited %0d cycles, limit %0d", worst_triangle_wait, TRIANGLE_WAIT_LIMIT);
      errors++;
    end
    send_command(CMD_RELEASE, 8'd3, 4'd0, 10'h034, 40'd0);
    wait_result(RES_RELEASED, 10'h034, "release", found, seen);

    $display("Counters");
    apb_expect(12'h010, 32'd1, 1'b0);
    apb_expect(12'h018, 32'd2, 1'b0);
    apb_expect(12'h01C, 32'd5, 1'b0);
    apb_expect(12'h020, 32'(1 + BURST - burst_triangles), 1'b0);
    apb_expect(12'h024, 32'(1 + burst_triangles), 1'b0);
    apb_expect(12'h028, 32'd2, 1'b0);
    apb_write(12'h01C, 32'd0);
    apb_expect(12'h01C, 32'd0, 1'b0);

    $display("Register access during and after each reset");
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (60) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge clk);
        apb_expect(12'h000, 32'h17010001, 1'b1);
      end
    join
    apb_expect(12'h000, 32'h17010001, 1'b0);
    apb_expect(12'h018, 32'd0, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_expect(12'h004, 32'h00000001, 1'b0);

    $display("Opaque hits while %0d rays wait for a silent shader", PARKED_RAYS);
    for (int i = 0; i < PARKED_RAYS + OPAQUE_RAYS; i++) begin
      send_ray(8'(10 + i), {32'hBF800000, 32'h3E800000, 32'h3E800000}, {32'h3F800000, 32'h0, 32'h0},
               32'h0, 32'h42C80000, 10'(10'h300 + i), 14'd0);
    end
    for (int i = 0; i < PARKED_RAYS + OPAQUE_RAYS; i++) begin
      wait_result(RES_LOADED, 10'(10'h300 + i), $sformatf("ray %0d loaded", 10 + i), found, seen);
    end
    shader_silent = 1'b1;
    for (int i = 0; i < PARKED_RAYS; i++) begin
      queue_command(CMD_TRIANGLE, 8'(10 + i), 4'b0010, 10'(10'h200 + i), 40'h200);
    end
    begin
      int waited;
      waited = 0;
      while ((ahit_pending.size() < PARKED_RAYS || commands.size() != 0) && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
    end
    $display("  %0d any-hit requests wait for the shader", ahit_pending.size());
    if (ahit_pending.size() != PARKED_RAYS) begin
      $display("FAIL: %0d any-hit requests sent, expected %0d", ahit_pending.size(), PARKED_RAYS);
      errors++;
    end
    for (int i = 0; i < PARKED_NODES; i++) begin
      queue_command(CMD_NODE, 8'(10 + PARKED_RAYS), 4'b0000, 10'(10'h280 + i), 40'h100);
    end
    for (int i = 0; i < PARKED_NODES; i++) begin
      wait_result(RES_NODE, 10'(10'h280 + i), $sformatf("node %0d beside the park", i), found, seen);
      expect_payload(found, seen, 43'hE41, "node beside the park");
    end
    for (int i = 0; i < OPAQUE_RAYS; i++) begin
      send_command(CMD_TRIANGLE, 8'(10 + PARKED_RAYS + i), 4'b0001, 10'(10'h2C0 + i), 40'h200);
      wait_result(RES_TRIANGLE, 10'(10'h2C0 + i), $sformatf("opaque hit of ray %0d", 10 + PARKED_RAYS + i),
                  found, seen);
      expect_payload(found, seen, 43'd1, "opaque hit beside the park");
      if (seen && commit_cycle - triangle_line_cycle > worst_opaque_latency) begin
        worst_opaque_latency = commit_cycle - triangle_line_cycle;
      end
    end
    $display("  opaque hits committed at most %0d cycles after their lines", worst_opaque_latency);
    if (worst_opaque_latency > OPAQUE_LATENCY_LIMIT) begin
      $display("FAIL: opaque latency %0d cycles beside the park, limit %0d", worst_opaque_latency,
               OPAQUE_LATENCY_LIMIT);
      errors++;
    end
    if (shd_ahres_valid || ahit_pending.size() != PARKED_RAYS) begin
      $display("FAIL: the shader answered while it was told to stay silent");
      errors++;
    end
    shader_silent = 1'b0;
    for (int i = 0; i < PARKED_RAYS; i++) begin
      wait_result(RES_TRIANGLE, 10'(10'h200 + i), $sformatf("parked ray %0d", 10 + i), found, seen);
      expect_payload(found, seen, 43'h9, "accepted any-hit candidate");
    end
    for (int i = 0; i < PARKED_RAYS; i++) begin
      send_command(CMD_RELEASE, 8'(10 + i), 4'd0, 10'(10'h340 + i), 40'd0);
      wait_result(RES_RELEASED, 10'(10'h340 + i), $sformatf("release of ray %0d", 10 + i), found, seen);
    end

    repeat (20) @(posedge clk);
    if (results.size() != 0) begin
      $display("FAIL: %0d unexpected results, first kind %0d cookie 0x%03h", results.size(), results[0].kind,
               results[0].cookie);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS salon_itu smoke test at cycle %0d", cycle);
    end else begin
      $display("FAIL salon_itu smoke test: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog expired");
    $finish;
  end

endmodule
