// Box node testbench

module box_node_tb
  import salon_pkg::*;
#(
    parameter int BOX_LANES = 1
);

  localparam int INTERVAL = (4 + BOX_LANES - 1) / BOX_LANES;
  localparam int MAX_VECTORS = 8192;
  localparam int DIRECTED = 5;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       node_valid = 1'b0;
  logic       node_ready;
  node_job_t  node_job;
  logic       res_valid;
  test_info_t res_info;
  logic [3:0] res_mask;
  logic [7:0] res_order;

  box_node #(
      .BOX_LANES(BOX_LANES)
  ) dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .node_valid(node_valid),
      .node_ready(node_ready),
      .node_job(node_job),
      .res_valid(res_valid),
      .res_info(res_info),
      .res_mask(res_mask),
      .res_order(res_order)
  );

  always #500ps clk = !clk;

  // Vectors: job, then 4 spare bits, mask and order
  logic [615:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Results expected, in job order
  int expected_index [$];
  int errors = 0;
  int results = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every result against the next expected job
  always @(negedge clk) begin
    if (!rst & res_valid) begin
      if (expected_index.size() == 0) begin
        $display("FAIL: result with no job outstanding (info %h)", res_info);
        errors++;
      end
      else begin
        int index;
        logic [615:0] vector;
        index = expected_index.pop_front();
        vector = vectors[index];
        results++;
        if ((res_info !== vector[615:588]) | (res_mask !== vector[11:8]) | (res_order !== vector[7:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL: vector %0d: info %h mask %h order %h, expected info %h mask %h order %h",
                     index, res_info, res_mask, res_order, vector[615:588], vector[11:8], vector[7:0]);
          end
        end
        else if (index < DIRECTED) begin
          $display("  directed vector %0d: mask %h order %h ok", index, res_mask, res_order);
        end
      end
    end
  end

  // Hold the interface rules: ready low in reset and for the node interval
  longint last_accept = -100;
  longint first_accept = -1;
  logic   reset_applied = 1'b1;

  always @(posedge clk) begin
    reset_applied <= rst;
  end

  always @(negedge clk) begin
    if (reset_applied & node_ready) begin
      $display("FAIL: node_ready high in reset");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst & node_valid & node_ready) begin
      if (cycle - last_accept < INTERVAL) begin
        $display("FAIL: jobs taken %0d cycles apart", cycle - last_accept);
        errors++;
      end
      last_accept <= cycle;
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
    end
  end

  // Present one job from a falling edge and wait until it is taken
  task automatic send(input int index, input bit gaps);
    if (gaps) begin
      while ($urandom_range(0, 3) == 0) begin
        node_valid = 1'b0;
        @(negedge clk);
      end
    end
    node_valid = 1'b1;
    node_job = vectors[index][615:16];
    while (!node_ready) begin
      @(negedge clk);
    end
    expected_index.push_back(index);
    @(negedge clk);
    node_valid = 1'b0;
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((expected_index.size() != 0) & (wait_cycles < 200)) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (expected_index.size() != 0) begin
      $display("FAIL: %0d results missing", expected_index.size());
      errors++;
      expected_index.delete();
    end
  endtask

  initial begin
    string path;
    int    file;
    int    accepted;
    real   box_interval;
    real   box_interval_limit;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no vector file given, use +vectors=<path>");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    vector_count = 0;
    while (!$feof(file) & (vector_count < MAX_VECTORS)) begin
      if ($fscanf(file, "%h\n", vectors[vector_count]) == 1) begin
        vector_count++;
      end
    end
    $fclose(file);
    $display("box_node_tb: BOX_LANES %0d, %0d vectors from %s", BOX_LANES, vector_count, path);
    if (vector_count < DIRECTED + 1) begin
      $display("FAIL: too few vectors");
      $fatal(1);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Run every vector back to back and measure the lane use
    $display("box_node_tb: sustained run");
    accepted = 0;
    node_valid = 1'b1;
    node_job = vectors[0][615:16];
    for (int index = 0; index < vector_count;) begin
      bit taken;
      taken = node_ready;
      if (taken) begin
        expected_index.push_back(index);
        accepted++;
        index++;
      end
      @(negedge clk);
      if (taken) begin
        if (index < vector_count) begin
          node_job = vectors[index][615:16];
        end
        else begin
          node_valid = 1'b0;
        end
      end
    end
    @(negedge clk);
    box_interval = real'((last_accept - first_accept + INTERVAL) * BOX_LANES) / real'(4 * accepted);
    box_interval_limit = real'(INTERVAL * BOX_LANES) / 4.0;
    $display("box_node_tb: %0d jobs in %0d cycles, box_interval_cycles %0.3f", accepted, last_accept - first_accept + INTERVAL, box_interval);
    if (box_interval > box_interval_limit) begin
      $display("FAIL: box_interval_cycles above %0.3f", box_interval_limit);
      errors++;
    end
    drain();

    // Run again with random gaps between jobs
    $display("box_node_tb: run with gaps");
    for (int index = 0; index < vector_count; index += 3) begin
      send(index, 1'b1);
    end
    drain();

    // Reset in mid-traffic; jobs in flight are dropped
    $display("box_node_tb: reset in mid-traffic");
    for (int index = 0; index < 6; index++) begin
      send(index, 1'b0);
    end
    repeat (3) @(negedge clk);
    rst = 1'b1;
    expected_index.delete();
    repeat (4) begin
      @(negedge clk);
      if (res_valid) begin
        $display("FAIL: result during reset");
        errors++;
      end
    end
    // Offer a job in the first cycle after reset
    rst = 1'b0;
    send(DIRECTED, 1'b0);
    for (int index = 0; index < DIRECTED; index++) begin
      send(index, 1'b0);
    end
    drain();

    $display("box_node_tb: %0d results checked", results);
    if (errors == 0) begin
      $display("box_node_tb: PASS");
    end
    else begin
      $fatal(1, "box_node_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
