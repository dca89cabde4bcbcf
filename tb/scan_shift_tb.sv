// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic              inverted [CHAINS];
  logic [CHAINS-1:0] flushed_zero;
  logic [CHAINS-1:0] flushed_one;
  int                compared [CHAINS];
  int                errors [CHAINS];
  int                longest = 0;
  int                failed = 0;
  string             clock_name [CHAINS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Both clocks run the same 100 MHz shift clock
  salon_itu dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .pclk      (clk),
      .presetn   (1'b1),
      .scan_en   (1'b1),
      .test_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
  );

  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = (32'(cycle) + 32'd1) * 32'h9E3779B1 + 32'(chain) * 32'h7F4A7C15;
    return hash[31] ^ hash[17] ^ hash[5];
  endfunction

  // Shift a constant through every chain and return what comes out
  task automatic flush(input logic value, output logic [CHAINS-1:0] seen);
    repeat (longest + 4) begin
      @(negedge clk);
      scan_in = {CHAINS{value}};
    end
    @(posedge clk);
    #1;
    seen = scan_out;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Read the chain lengths
    for (int i = 0; i < CHAINS; i++) begin
      int    flops;
      string name;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), flops) || flops < 1) begin
        $display("scan: no length for chain %0d", i);
        $display("SCAN FAIL");
        $finish;
      end
      length[i] = flops;
      clock_name[i] = "clk";
      if ($value$plusargs($sformatf("clock%0d=%%s", i), name)) begin
        clock_name[i] = name;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      compared[i] = 0;
      errors[i] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, shift clock %0.1f ns", CHAINS, longest, PERIOD_NS);

    // Find each chain's polarity from a flush of zeros, then one of ones
    flush(1'b0, flushed_zero);
    flush(1'b1, flushed_one);
    $display("scan: after zeros %b", flushed_zero);
    $display("scan: after ones  %b", flushed_one);
    for (int i = 0; i < CHAINS; i++) begin
      inverted[i] = flushed_zero[i];
      if ($isunknown(flushed_zero[i]) || $isunknown(flushed_one[i]) || flushed_zero[i] == flushed_one[i]) begin
        $display("scan: chain %0d does not follow its input (zeros give %b, ones give %b)",
                 i, flushed_zero[i], flushed_one[i]);
        errors[i]++;
      end
    end

    // Shift the pattern and compare each output bit with the bit sent its length earlier
    $display("scan: shifting %0d pattern bits", PATTERN_BITS);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern(i, cycle);
      end
      @(posedge clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 >= length[i] && cycle + 1 - length[i] < PATTERN_BITS) begin
          compared[i]++;
          if (scan_out[i] !== (pattern(i, cycle + 1 - length[i]) ^ inverted[i])) begin
            if (errors[i] < 3) begin
              $display("scan: at %0t, chain %0d gives %b for bit %0d, expected %b", $realtime, i,
                       scan_out[i], cycle + 1 - length[i], pattern(i, cycle + 1 - length[i]) ^ inverted[i]);
            end
            errors[i]++;
          end
        end
      end
    end

    // Report each chain
    $display("%-6s %-6s %7s %9s %9s %7s  %s", "chain", "clock", "flops", "inverted", "compared", "errors", "result");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%-6d %-6s %7d %9s %9d %7d  %s", i, clock_name[i], length[i], inverted[i] ? "yes" : "no",
               compared[i], errors[i], errors[i] == 0 && compared[i] == PATTERN_BITS ? "PASS" : "FAIL");
      if (errors[i] != 0 || compared[i] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
