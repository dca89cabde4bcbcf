// Divider unit testbench

module fp_divider_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAG_WIDTH = 2;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam int HIT_SPACING = 6;
  localparam int HIT_LATENCY_LIMIT = 16;
  localparam int OCCUPANCY_LIMIT = 5;
  localparam int STARVE_CYCLES = 64;

  typedef struct {
    logic        sweep;
    logic [31:0] divisor;
    logic [31:0] multiplicand [3];
    logic [31:0] expected [4];
    logic [TAG_WIDTH-1:0] tag;
    int          arrival;
  } operation_t;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 hit_valid = 1'b0;
  logic [31:0]          hit_det = '0;
  logic [31:0]          hit_t_num = '0;
  logic [31:0]          hit_u_num = '0;
  logic [31:0]          hit_v_num = '0;
  logic                 hit_done;
  logic [31:0]          hit_t;
  logic [31:0]          hit_u;
  logic [31:0]          hit_v;
  logic                 load_valid = 1'b0;
  logic                 load_ready;
  logic [31:0]          load_divisor = '0;
  logic [31:0]          load_mult_x = '0;
  logic [31:0]          load_mult_y = '0;
  logic [TAG_WIDTH-1:0] load_tag = '0;
  logic                 load_done;
  logic [31:0]          load_quotient;
  logic [31:0]          load_product_x;
  logic [31:0]          load_product_y;
  logic [TAG_WIDTH-1:0] load_done_tag;
  logic                 load_starved;

  fp_divider #(
      .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .hit_valid      (hit_valid),
      .hit_det        (hit_det),
      .hit_t_num      (hit_t_num),
      .hit_u_num      (hit_u_num),
      .hit_v_num      (hit_v_num),
      .hit_done       (hit_done),
      .hit_t          (hit_t),
      .hit_u          (hit_u),
      .hit_v          (hit_v),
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

  always #0.5 clk = ~clk;

  // Bench state
  int         cycle = 0;
  int         errors = 0;
  int         checked = 0;
  operation_t vectors_hit [$];
  operation_t vectors_load [$];
  operation_t pending_hit [$];
  operation_t pending_load [$];
  operation_t next_hit;
  operation_t next_load;
  int         hit_latency_min = 1000;
  int         hit_latency_max = 0;
  int         load_latency_min = 1000;
  int         load_latency_max = 0;
  int         last_start = -1;
  int         start_interval_min = 1000;
  int         start_interval_max = 0;
  int         queue_depth_max = 0;
  int         starved_first = -1;
  logic       monitor_enable = 1'b0;
  logic       latency_check = 1'b1;
  bit         corrupt_expectation = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Check a reciprocal with integers: |1/m - q| is below half an ulp exactly when |2^48 - 2*M*Q| < M
  function automatic bit reciprocal_correct(logic [31:0] divisor, logic [31:0] quotient);
    longint significand;
    longint result_significand;
    longint error;
    int     exponent;
    exponent = int'(divisor[30:23]);
    if (divisor[22:0] == 23'd0) begin
      return quotient == {divisor[31], 8'(254 - exponent), 23'd0};
    end
    if (quotient[31] != divisor[31] || int'(quotient[30:23]) != 253 - exponent) begin
      return 1'b0;
    end
    significand = longint'({1'b1, divisor[22:0]});
    result_significand = longint'({1'b1, quotient[22:0]});
    error = (longint'(1) << 48) - 2 * significand * result_significand;
    if (error < 0) begin
      error = -error;
    end
    return error < significand;
  endfunction

  // The quotient register still holds this operation's reciprocal when it is reported
  function automatic void check_result(string requester, operation_t operation, logic [31:0] quotient,
                                       logic [31:0] results [3]);
    logic [31:0] expected [3];
    checked++;
    if (operation.sweep) begin
      if (!reciprocal_correct(operation.divisor, quotient)) begin
        fail($sformatf("%s 1/%08h gave %08h, not correctly rounded", requester, operation.divisor, quotient));
      end
      for (int k = 0; k < 3; k++) begin
        if (results[k] != quotient) begin
          fail($sformatf("%s 1/%08h times 1.0 gave %08h, quotient %08h", requester, operation.divisor, results[k], quotient));
        end
      end
      return;
    end
    if (quotient !== operation.expected[0]) begin
      fail($sformatf("%s 1/%08h gave %08h, expected %08h", requester, operation.divisor, quotient, operation.expected[0]));
    end
    expected[0] = operation.expected[1];
    expected[1] = operation.expected[2];
    expected[2] = operation.expected[3];
    if (corrupt_expectation && checked == 100) begin
      expected[1] = expected[1] ^ 32'h1;
    end
    for (int k = 0; k < 3; k++) begin
      if (results[k] !== expected[k]) begin
        fail($sformatf("%s divisor %08h multiplicand %08h: result %0d is %08h, expected %08h (quotient %08h)",
                       requester, operation.divisor, operation.multiplicand[k], k, results[k], expected[k],
                       operation.expected[0]));
      end
    end
  endfunction

  // Monitor every port at each rising edge
  always @(posedge clk) begin
    operation_t  operation;
    logic [31:0] results [3];
    int      latency;
    cycle <= cycle + 1;
    if (monitor_enable) begin
      if (rst && load_ready) begin
        fail("load_ready high in reset");
      end
      if (hit_done && load_done) begin
        fail("hit_done and load_done together");
      end

      // record arrivals
      if (hit_valid && !rst) begin
        operation = next_hit;
        operation.arrival = cycle;
        pending_hit.push_back(operation);
      end
      if (load_valid && load_ready) begin
        operation = next_load;
        operation.arrival = cycle;
        pending_load.push_back(operation);
      end

      // measure the start interval
      if (u_dut.start && !rst) begin
        if (last_start >= 0) begin
          if (cycle - last_start < start_interval_min) start_interval_min = cycle - last_start;
          if (cycle - last_start > start_interval_max) start_interval_max = cycle - last_start;
        end
        last_start = cycle;
      end
      if (int'(u_dut.queue_count) > queue_depth_max) begin
        queue_depth_max = int'(u_dut.queue_count);
      end

      // check results
      if (hit_done) begin
        if (pending_hit.size() == 0) begin
          fail("hit_done with no hit outstanding");
        end else begin
          operation = pending_hit.pop_front();
          latency = cycle - operation.arrival;
          if (latency < hit_latency_min) hit_latency_min = latency;
          if (latency > hit_latency_max) hit_latency_max = latency;
          if (latency_check && latency > HIT_LATENCY_LIMIT) begin
            fail($sformatf("hit finished %0d cycles after it arrived", latency));
          end
          results[0] = hit_t;
          results[1] = hit_u;
          results[2] = hit_v;
          check_result("hit", operation, u_dut.recip_quotient, results);
        end
      end
      if (load_done) begin
        if (pending_load.size() == 0) begin
          fail("load_done with no load outstanding");
        end else begin
          operation = pending_load.pop_front();
          latency = cycle - operation.arrival;
          if (latency < load_latency_min) load_latency_min = latency;
          if (latency > load_latency_max) load_latency_max = latency;
          if (load_done_tag != operation.tag) begin
            fail($sformatf("load tag %0d, expected %0d", load_done_tag, operation.tag));
          end
          results[0] = load_quotient;
          results[1] = load_product_x;
          results[2] = load_product_y;
          check_result("load", operation, u_dut.recip_quotient, results);
        end
      end

      // note when the starvation flag first rises
      if (load_starved && starved_first < 0) begin
        starved_first = cycle;
      end
    end
  end

  // Starvation flag against the waiting count, one cycle later
  int         load_wait_before = 0;
  always @(posedge clk) begin
    if (monitor_enable && !rst) begin
      if (load_starved != (load_wait_before >= STARVE_CYCLES)) begin
        fail($sformatf("load_starved %0b after %0d waiting cycles", load_starved, load_wait_before));
      end
    end
    load_wait_before = (load_valid && !load_ready && !rst) ? load_wait_before + 1 : 0;
  end

  // Drivers, changing inputs on the falling edge
  task automatic send_hit(operation_t operation);
    @(negedge clk);
    next_hit = operation;
    hit_valid = 1'b1;
    hit_det = operation.divisor;
    hit_t_num = operation.multiplicand[0];
    hit_u_num = operation.multiplicand[1];
    hit_v_num = operation.multiplicand[2];
    @(negedge clk);
    hit_valid = 1'b0;
  endtask

  task automatic present_load(operation_t operation);
    next_load = operation;
    load_valid = 1'b1;
    load_divisor = operation.divisor;
    load_mult_x = operation.multiplicand[1];
    load_mult_y = operation.multiplicand[2];
    load_tag = operation.tag;
    do begin
      @(posedge clk);
    end while (!load_ready);
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((pending_hit.size() != 0 || pending_load.size() != 0) && timeout < 200) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 200) begin
      fail($sformatf("%0d hits and %0d loads never finished", pending_hit.size(), pending_load.size()));
      pending_hit.delete();
      pending_load.delete();
    end
  endtask

  task automatic reset_divider(int cycles);
    @(negedge clk);
    rst = 1'b1;
    hit_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic read_vectors(string path);
    int         handle;
    int         fields;
    logic [31:0] word [9];
    operation_t operation;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", word[0], word[1], word[2], word[3],
                       word[4], word[5], word[6], word[7], word[8]);
      if (fields != 9) begin
        if (fields > 0) begin
          $fatal(1, "malformed line in %s", path);
        end
        break;
      end
      operation.sweep = 1'b0;
      operation.divisor = word[1];
      operation.multiplicand[0] = word[2];
      operation.multiplicand[1] = word[3];
      operation.multiplicand[2] = word[4];
      for (int k = 0; k < 4; k++) begin
        operation.expected[k] = word[5 + k];
      end
      operation.tag = TAG_WIDTH'($urandom);
      operation.arrival = 0;
      if (word[0][0]) begin
        vectors_load.push_back(operation);
      end else begin
        vectors_hit.push_back(operation);
      end
    end
    $fclose(handle);
    if (vectors_hit.size() == 0 || vectors_load.size() == 0) begin
      $fatal(1, "vector file %s holds no hit or no load vectors", path);
    end
  endtask

  function automatic operation_t sweep_operation(int index);
    operation_t operation;
    logic [7:0] exponent;
    exponent = 8'(1 + (index % 252));
    operation.sweep = 1'b1;
    operation.divisor = {index[0] ^ index[11], exponent, index[22:0]};
    operation.multiplicand[0] = ONE;
    operation.multiplicand[1] = ONE;
    operation.multiplicand[2] = ONE;
    for (int k = 0; k < 4; k++) begin
      operation.expected[k] = '0;
    end
    operation.tag = TAG_WIDTH'(index);
    operation.arrival = 0;
    return operation;
  endfunction

  function automatic void reset_measurements();
    hit_latency_min = 1000;
    hit_latency_max = 0;
    load_latency_min = 1000;
    load_latency_max = 0;
    start_interval_min = 1000;
    start_interval_max = 0;
    last_start = -1;
  endfunction

  // Test sequence
  initial begin
    string vector_path;
    int    sweep_step;
    int    hits_sent;
    int    loads_sent;
    int sweep_start;
    operation_t operation;
    int    hit_index;
    int    load_index;

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "no vector file given, use +vectors=<path>");
    end

    // The full sweep takes minutes, so it runs only with +exhaustive. The default
    // step of 61 is coprime with the 252 exponents, so every exponent is still swept.
    if (!$value$plusargs("sweep_step=%d", sweep_step)) begin
      sweep_step = $test$plusargs("exhaustive") ? 1 : 61;
    end
    corrupt_expectation = $test$plusargs("corrupt_expectation");
    read_vectors(vector_path);
    $display("read %0d hit and %0d load vectors from %s", vectors_hit.size(), vectors_load.size(), vector_path);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    monitor_enable = 1'b1;

    // Hit and load vectors interleaved at random
    $display("phase 1: vectors, hits every 6 to 12 cycles, loads at random gaps");
    hit_index = 0;
    load_index = 0;
    fork
      begin
        while (hit_index < vectors_hit.size()) begin
          send_hit(vectors_hit[hit_index]);
          hit_index++;
          idle(HIT_SPACING - 2 + int'($urandom_range(0, 6)));
        end
      end
      begin
        while (load_index < vectors_load.size()) begin
          present_load(vectors_load[load_index]);
          load_index++;
          if ($urandom_range(0, 3) == 0) begin
            load_valid = 1'b0;
            idle(int'($urandom_range(1, 8)));
          end
        end
        load_valid = 1'b0;
      end
    join
    drain();
    $display("  %0d results checked, hit latency %0d to %0d cycles, load latency %0d to %0d cycles",
             checked, hit_latency_min, hit_latency_max, load_latency_min, load_latency_max);
    $display("  start interval at least %0d cycles, queue depth at most %0d", start_interval_min, queue_depth_max);
    if (start_interval_min < OCCUPANCY_LIMIT) begin
      fail($sformatf("operations started %0d cycles apart", start_interval_min));
    end

    // A hit arriving one cycle after a load starts waits longest
    $display("phase 2: hit behind a load in progress");
    reset_measurements();
    for (int k = 0; k < 50; k++) begin
      present_load(vectors_load[k]);
      load_valid = 1'b0;
      next_hit = vectors_hit[k];
      hit_valid = 1'b1;
      hit_det = vectors_hit[k].divisor;
      hit_t_num = vectors_hit[k].multiplicand[0];
      hit_u_num = vectors_hit[k].multiplicand[1];
      hit_v_num = vectors_hit[k].multiplicand[2];
      @(negedge clk);
      hit_valid = 1'b0;
      idle(20);
    end
    drain();
    $display("  worst hit latency %0d cycles (limit %0d), load latency %0d cycles",
             hit_latency_max, HIT_LATENCY_LIMIT, load_latency_max);

    // Every significand through back-to-back loads
    $display("phase 3: significand sweep through loads, every %0d significand", sweep_step);
    reset_measurements();
    sweep_start = cycle;
    loads_sent = 0;
    for (int index = 0; index < (1 << 23); index += sweep_step) begin
      present_load(sweep_operation(index));
      loads_sent++;
      if (loads_sent % (1 << 20) == 0) begin
        $display("  %0d loads sent, %0d errors", loads_sent, errors);
      end
    end
    load_valid = 1'b0;
    drain();
    $display("  %0d reciprocals checked in %0d cycles, start interval %0d to %0d cycles (occupancy limit %0d)",
             loads_sent, cycle - sweep_start, start_interval_min, start_interval_max, OCCUPANCY_LIMIT);
    $display("  load latency %0d to %0d cycles", load_latency_min, load_latency_max);
    if (start_interval_max != OCCUPANCY_LIMIT || start_interval_min != OCCUPANCY_LIMIT) begin
      fail("back-to-back loads did not start every 5 cycles");
    end

    // Hits through the same sweep, at the hit rate
    $display("phase 4: hit sweep over random significands, hits every 6 cycles");
    reset_measurements();
    hits_sent = 0;
    for (int k = 0; k < 20000; k++) begin
      operation = sweep_operation(int'($urandom_range(0, (1 << 23) - 1)));
      send_hit(operation);
      hits_sent++;
      idle(HIT_SPACING - 2);
    end
    drain();
    $display("  %0d hits checked, latency %0d to %0d cycles", hits_sent, hit_latency_min, hit_latency_max);

    // Hits above the rate starve a waiting load
    $display("phase 5: hits every 5 cycles with a load waiting");
    starved_first = -1;
    fork
      begin
        for (int k = 0; k < 30; k++) begin
          send_hit(vectors_hit[k]);
          idle(OCCUPANCY_LIMIT - 2);
        end
      end
      begin
        idle(2);
        present_load(vectors_load[0]);
        load_valid = 1'b0;
      end
    join
    drain();
    if (starved_first < 0) begin
      fail("load_starved never rose");
    end else begin
      $display("  load_starved rose in cycle %0d", starved_first);
    end
    idle(4);
    if (load_starved) begin
      fail("load_starved still high after the load started");
    end

    // Reset in mid-traffic, with both requests held valid through it
    $display("phase 6: reset in mid-traffic");
    fork
      send_hit(vectors_hit[1]);
      begin
        present_load(vectors_load[1]);
        load_valid = 1'b0;
      end
    join
    idle(3);
    rst = 1'b1;
    @(posedge clk);
    pending_hit.delete();
    pending_load.delete();
    @(negedge clk);
    next_load = vectors_load[2];
    load_valid = 1'b1;
    load_divisor = vectors_load[2].divisor;
    load_mult_x = vectors_load[2].multiplicand[1];
    load_mult_y = vectors_load[2].multiplicand[2];
    load_tag = vectors_load[2].tag;
    for (int k = 0; k < 4; k++) begin
      hit_valid = 1'b1;
      @(negedge clk);
    end
    if (pending_hit.size() != 0 || pending_load.size() != 0) begin
      fail("operation accepted in reset");
    end

    // A hit and a load in the first cycle after reset; the hit goes first
    reset_measurements();
    rst = 1'b0;
    next_hit = vectors_hit[2];
    hit_det = vectors_hit[2].divisor;
    hit_t_num = vectors_hit[2].multiplicand[0];
    hit_u_num = vectors_hit[2].multiplicand[1];
    hit_v_num = vectors_hit[2].multiplicand[2];
    @(negedge clk);
    hit_valid = 1'b0;
    if (pending_hit.size() != 1 || pending_load.size() != 0) begin
      fail("hit not taken alone in the first cycle after reset");
    end
    do begin
      @(posedge clk);
    end while (!load_ready);
    @(negedge clk);
    load_valid = 1'b0;
    drain();
    $display("  reset checks done, hit latency %0d cycles after reset", hit_latency_max);

    // Fill both queue entries with hits closer than the specified spacing
    $display("phase 7: two hits in consecutive cycles behind a load");
    latency_check = 1'b0;
    for (int k = 0; k < 20; k++) begin
      present_load(vectors_load[k]);
      load_valid = 1'b0;
      for (int j = 0; j < 2; j++) begin
        next_hit = vectors_hit[2 * k + j];
        hit_valid = 1'b1;
        hit_det = next_hit.divisor;
        hit_t_num = next_hit.multiplicand[0];
        hit_u_num = next_hit.multiplicand[1];
        hit_v_num = next_hit.multiplicand[2];
        @(negedge clk);
      end
      hit_valid = 1'b0;
      idle(30);
    end
    drain();
    latency_check = 1'b1;
    $display("  queue depth at most %0d", queue_depth_max);
    if (queue_depth_max != 2) begin
      fail("queue never held two hits");
    end

    if (pending_hit.size() != 0 || pending_load.size() != 0) begin
      fail("results outstanding at the end");
    end
    $display("%0d results checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "fp_divider_tb: FAIL");
    end
    $display("fp_divider_tb: PASS");
    $finish;
  end

endmodule
