// Triangle intersector testbench

module tri_isect_tb;
  import salon_pkg::*;

  localparam int LATENCY = 26;
  localparam int FIELDS = 37;

  logic        clk;
  logic        rst;
  logic        tri_valid;
  logic        tri_ready;
  tri_job_t    tri_job;
  logic        fwd_valid;
  logic [7:0]  fwd_ray;
  logic [31:0] fwd_t;
  logic        cand_valid;
  candidate_t  cand;
  logic        miss_valid;
  test_info_t  miss_info;

  typedef logic [63:0] vector_t [FIELDS];

  vector_t vectors [$];
  int      accepted [$];
  int      accept_cycle [int];
  int      group_hits [int];
  int      cycle;
  int      errors;
  int      results;
  int      candidates;
  int      misses;
  int      worst_latency;
  int      last_accept;

  tri_isect u_dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .tri_valid(tri_valid),
      .tri_ready(tri_ready),
      .tri_job(tri_job),
      .fwd_valid(fwd_valid),
      .fwd_ray(fwd_ray),
      .fwd_t(fwd_t),
      .cand_valid(cand_valid),
      .cand(cand),
      .miss_valid(miss_valid),
      .miss_info(miss_info)
  );

  // run a 1 GHz clock and count edges
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // read the vectors written by the reference script
  task automatic load(input string path);
    int file;
    int count;
    vector_t v;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (1) begin
      count = 0;
      for (int i = 0; i < FIELDS; i++) begin
        count += $fscanf(file, "%h", v[i]);
      end
      if (count != FIELDS) begin
        break;
      end
      vectors.push_back(v);
    end
    $fclose(file);
    $display("read %0d jobs from %s", vectors.size(), path);
  endtask

  function automatic test_info_t info_of(input vector_t v);
    test_info_t info;
    info.ray = v[3][7:0];
    info.flags = v[4][3:0];
    info.cookie = v[5][9:0];
    info.park_reserved = v[6][5];
    info.park_index = v[6][4:0];
    return info;
  endfunction

  function automatic tri_job_t job_of(input vector_t v);
    tri_job_t job;
    job.info = info_of(v);
    job.ray.kz = v[7][1:0];
    job.ray.swap = v[8][0];
    for (int axis = 0; axis < 3; axis++) begin
      job.ray.origin[axis] = v[9 + axis][31:0];
    end
    job.ray.shear_x = v[12][31:0];
    job.ray.shear_y = v[13][31:0];
    job.ray.shear_z = v[14][31:0];
    job.ray.tmin = v[15][31:0];
    job.ray.closest_t = v[16][31:0];
    for (int vertex = 0; vertex < 3; vertex++) begin
      for (int axis = 0; axis < 3; axis++) begin
        job.line.vertex[vertex][axis] = v[17 + 3 * vertex + axis][31:0];
      end
    end
    job.line.prim_id = v[26][31:0];
    job.line.opaque = v[27][0];
    job.line.omm = v[28][44:0];
    return job;
  endfunction

  task automatic error(input int index, input string what);
    errors++;
    if (errors <= 20) begin
      $display("job %0d: %s", index, what);
    end
  endtask

  // drive a forward in the cycle that ends with the given edge
  task automatic forward_at(input int edge_number, input logic [7:0] ray, input logic [31:0] value);
    #0.1;
    while (cycle < edge_number - 1) begin
      @(posedge clk);
      #0.1;
    end
    fwd_valid = 1'b1;
    fwd_ray = ray;
    fwd_t = value;
    @(posedge clk);
    #0.1;
    fwd_valid = 1'b0;
  endtask

  // present each job after its idle gap and wait for it to be taken
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no vector file given, use +vectors=<path>");
      $fatal(1);
    end
    load(path);
    if (vectors.size() == 0) begin
      $display("FAIL: no vectors");
      $fatal(1);
    end
    last_accept = -100;
    rst = 1'b1;
    tri_valid = 1'b0;
    tri_job = '0;
    fwd_valid = 1'b0;
    fwd_ray = 8'd0;
    fwd_t = 32'd0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    foreach (vectors[index]) begin
      int age;
      repeat (int'(vectors[index][2])) @(posedge clk);
      #0.1;
      tri_valid = 1'b1;
      tri_job = job_of(vectors[index]);
      age = int'(vectors[index][29]);
      @(negedge clk);
    while (!tri_ready) begin
      @(negedge clk);
    end
    if (age == 0) begin
      fwd_valid = 1'b1;
      fwd_ray = vectors[index][3][7:0];
      fwd_t = vectors[index][30][31:0];
    end
    @(posedge clk);
    accept_cycle[index] = cycle + 1;
    accepted.push_back(index);
    if (accept_cycle[index] - last_accept < 6) begin
      error(index, $sformatf("taken %0d cycles after the previous job", accept_cycle[index] - last_accept));
    end
    last_accept = accept_cycle[index];
    #0.1;
    tri_valid = 1'b0;
    fwd_valid = 1'b0;
    if (age > 0 && age != 255) begin
      fork
        forward_at(accept_cycle[index] + age, vectors[index][3][7:0], vectors[index][30][31:0]);
      join_none
    end
    if (index % 500 == 0) begin
      $display("cycle %0d: job %0d taken, %0d results, %0d errors", cycle, index, results, errors);
    end
  end
  repeat (LATENCY + 10) @(posedge clk);
  finish();
end

// check every result in job order
initial begin
  forever begin
    @(negedge clk);
      if (!rst && (cand_valid || miss_valid)) begin
        int index;
        int latency;
        vector_t v;
        if (accepted.size() == 0) begin
          error(-1, "result without a job");
        end else begin
          index = accepted.pop_front();
          v = vectors[index];
          latency = cycle - accept_cycle[index];
          results++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (latency > LATENCY) begin
            error(index, $sformatf("result %0d cycles after the job", latency));
          end
          if (cand_valid && miss_valid) begin
            error(index, "candidate and miss together");
          end else if (v[31][0] && !cand_valid) begin
            error(index, "expected a candidate, got a miss");
          end else if (!v[31][0] && !miss_valid) begin
            error(index, $sformatf("expected a miss, got a candidate (det %08h t %08h u %08h v %08h)", cand.det, cand.t_num, cand.u_num, cand.v_num));
          end else if (cand_valid) begin
            candidates++;
            if (v[1] != 0) begin
              group_hits[int'(v[1])] = group_hits.exists(int'(v[1])) ? group_hits[int'(v[1])] + 1 : 1;
            end
            if (cand.info !== info_of(v)) error(index, "candidate info");
            if (cand.det !== v[32][31:0]) error(index, $sformatf("det %08h, expected %08h", cand.det, v[32][31:0]));
            if (cand.t_num !== v[33][31:0]) error(index, $sformatf("T %08h, expected %08h", cand.t_num, v[33][31:0]));
            if (cand.u_num !== v[34][31:0]) error(index, $sformatf("U %08h, expected %08h", cand.u_num, v[34][31:0]));
            if (cand.v_num !== v[35][31:0]) error(index, $sformatf("V %08h, expected %08h", cand.v_num, v[35][31:0]));
            if (cand.closest_t !== v[36][31:0]) error(index, $sformatf("closest t %08h, expected %08h", cand.closest_t, v[36][31:0]));
            if (cand.prim_id !== v[26][31:0]) error(index, "primitive id");
            if (cand.opaque !== v[27][0]) error(index, "opaque flag");
            if (cand.omm !== v[28][44:0]) error(index, "micromap descriptor");
          end else begin
            misses++;
            if (v[1] != 0 && !group_hits.exists(int'(v[1]))) begin
              group_hits[int'(v[1])] = 0;
            end
            if (miss_info !== info_of(v)) error(index, "miss info");
          end
        end
      end
    end
  end

  // every shared edge and shared vertex must be hit at least once
  task automatic finish();
    int groups;
    groups = 0;
    foreach (group_hits[group]) begin
      groups++;
      if (group_hits[group] == 0) begin
        error(-1, $sformatf("no triangle of watertight group %0d was hit", group));
      end
    end
    if (accepted.size() != 0) begin
      error(-1, $sformatf("%0d jobs without a result", accepted.size()));
    end
    $display("%0d results: %0d candidates, %0d misses, %0d watertight groups, worst latency %0d cycles",
             results, candidates, misses, groups, worst_latency);
    if (errors == 0 && results == vectors.size() && candidates > 0 && misses > 0) begin
      $display("PASS: tri_isect, %0d jobs", results);
    end else begin
      $display("FAIL: tri_isect, %0d errors, %0d of %0d results", errors, results, vectors.size());
    end
    $finish;
  endtask

endmodule
