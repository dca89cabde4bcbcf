// Edge function testbench

module fp32_edge_tb;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] result;

  logic [31:0] expected [$];
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] operand_c [$];
  logic [31:0] operand_d [$];
  int          errors = 0;
  int          checked = 0;

  // run a 100 MHz clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  fp32_edge u_edge (
      .clk(clk),
      .a(a),
      .b(b),
      .c(c),
      .d(d),
      .result(result)
  );

  // read vectors
  task automatic load(input string path);
    int file;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] u;
    logic [31:0] w;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h %h %h %h %h", x, y, u, w, z) == 5) begin
      operand_a.push_back(x);
      operand_b.push_back(y);
      operand_c.push_back(u);
      operand_d.push_back(w);
      expected.push_back(z);
    end
    $fclose(file);
    $display("read %0d vectors from %s", expected.size(), path);
  endtask

  // compare one result
  task automatic check(input string name, input int index, input logic [31:0] got);
    checked++;
    if (got !== expected[index]) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s: %08h * %08h - %08h * %08h gave %08h, expected %08h", name, operand_a[index], operand_b[index],
                 operand_c[index], operand_d[index], got, expected[index]);
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no vector file given, use +vectors=<path>");
      $fatal(1);
    end
    load(path);
    if (expected.size() == 0) begin
      $display("FAIL: no vectors");
      $fatal(1);
    end
    for (int i = 0; i < expected.size() + 5; i++) begin
      a = (i < expected.size()) ? operand_a[i] : 32'd0;
      b = (i < expected.size()) ? operand_b[i] : 32'd0;
      c = (i < expected.size()) ? operand_c[i] : 32'd0;
      d = (i < expected.size()) ? operand_d[i] : 32'd0;
      @(posedge clk);
      #1;
      // the input set before this edge is one cycle into the pipeline
      if (i >= 4 && i - 4 < expected.size()) begin
        check("result", i - 4, result);
      end
      if (i % 5000 == 0) begin
        $display("cycle %0d, %0d checked, %0d errors", i, checked, errors);
      end
    end
    if (errors == 0 && checked == expected.size()) begin
      $display("PASS: fp32_edge, %0d results checked", checked);
    end else begin
      $display("FAIL: fp32_edge, %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
