// FP32 multiplier testbench

module fp32_mul_tb;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] product_two;
  logic [31:0] product_three;

  logic [31:0] expected [$];
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  int          errors = 0;
  int          checked = 0;

  // run a 100 MHz clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  fp32_mul #(.STAGES(2)) u_two (
      .clk(clk),
      .a(a),
      .b(b),
      .product(product_two)
  );

  fp32_mul #(.STAGES(3)) u_three (
      .clk(clk),
      .a(a),
      .b(b),
      .product(product_three)
  );

  // read vectors
  task automatic load(input string path);
    int file;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h %h %h", x, y, z) == 3) begin
      operand_a.push_back(x);
      operand_b.push_back(y);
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
        $display("mismatch %s: %08h * %08h gave %08h, expected %08h", name, operand_a[index], operand_b[index], got, expected[index]);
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
    for (int i = 0; i < expected.size() + 3; i++) begin
      a = (i < expected.size()) ? operand_a[i] : 32'd0;
      b = (i < expected.size()) ? operand_b[i] : 32'd0;
      @(posedge clk);
      #1;
      // the input set before this edge is one cycle into the pipeline
      if (i >= 1 && i - 1 < expected.size()) begin
        check("two stages", i - 1, product_two);
      end
      if (i >= 2 && i - 2 < expected.size()) begin
        check("three stages", i - 2, product_three);
      end
      if (i % 5000 == 0) begin
        $display("cycle %0d, %0d checked, %0d errors", i, checked, errors);
      end
    end
    if (errors == 0 && checked == 2 * expected.size()) begin
      $display("PASS: fp32_mul, %0d results checked", checked);
    end else begin
      $display("FAIL: fp32_mul, %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
