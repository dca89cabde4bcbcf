// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_NS = 1.0;
  localparam real PCLK_NS = 5.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CLK_CYCLES = 50;
  localparam int PCLK_CYCLES = 50;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         trv_cmd_ready;
  logic         trv_res_valid;
  logic [63:0]  trv_res_data;
  logic         shd_ray_ready;
  logic         shd_ahit_valid;
  logic [135:0] shd_ahit_data;
  logic         shd_ahres_ready;
  logic         l1_req_valid;
  logic [47:0]  l1_req_data;
  logic         l1_rsp_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  int           clk_unknown = 0;
  int           pclk_unknown = 0;
  int           clk_samples = 0;
  int           pclk_samples = 0;
  bit           released = 1'b0;
  logic [9:0]   reported = '0;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // Idle inputs: no requests, every consumer ready, functional mode
  salon_itu dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .pclk            (pclk),
      .presetn         (presetn),
      .trv_cmd_valid   (1'b0),
      .trv_cmd_ready   (trv_cmd_ready),
      .trv_cmd_data    (64'd0),
      .trv_res_valid   (trv_res_valid),
      .trv_res_ready   (1'b1),
      .trv_res_data    (trv_res_data),
      .shd_ray_valid   (1'b0),
      .shd_ray_ready   (shd_ray_ready),
      .shd_ray_data    (288'd0),
      .shd_ahit_valid  (shd_ahit_valid),
      .shd_ahit_ready  (1'b1),
      .shd_ahit_data   (shd_ahit_data),
      .shd_ahres_valid (1'b0),
      .shd_ahres_ready (shd_ahres_ready),
      .shd_ahres_data  (13'd0),
      .l1_req_valid    (l1_req_valid),
      .l1_req_ready    (1'b1),
      .l1_req_data     (l1_req_data),
      .l1_rsp_valid    (1'b0),
      .l1_rsp_ready    (l1_rsp_ready),
      .l1_rsp_tag      (8'd0),
      .l1_rsp_data     (512'd0),
      .apb_psel        (1'b0),
      .apb_penable     (1'b0),
      .apb_pwrite      (1'b0),
      .apb_paddr       (12'd0),
      .apb_pwdata      (32'd0),
      .apb_prdata      (apb_prdata),
      .apb_pready      (apb_pready),
      .apb_pslverr     (apb_pslverr),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (17'd0),
      .scan_out        (scan_out)
  );

  // Sample clk outputs half a cycle after each rising edge
  always @(negedge clk) begin
    if (released) begin
      clk_samples++;
      check(0, "trv_cmd_ready", trv_cmd_ready, 1'b0);
      check(1, "trv_res_valid", trv_res_valid, 1'b0);
      check(2, "shd_ray_ready", shd_ray_ready, 1'b0);
      check(3, "shd_ahit_valid", shd_ahit_valid, 1'b0);
      check(4, "shd_ahres_ready", shd_ahres_ready, 1'b0);
      check(5, "l1_req_valid", l1_req_valid, 1'b0);
      check(6, "l1_rsp_ready", l1_rsp_ready, 1'b0);
      if ($isunknown(scan_out)) begin
        clk_unknown++;
        if (!reported[9]) begin
          $display("four-state: at %0t, scan_out is %b", $realtime, scan_out);
          reported[9] = 1'b1;
        end
      end
    end
  end

  // Sample pclk outputs half a cycle after each rising edge
  always @(negedge pclk) begin
    if (released) begin
      pclk_samples++;
      check(7, "apb_pready", apb_pready, 1'b1);
      check(8, "apb_pslverr", apb_pslverr, 1'b1);
    end
  end

  task automatic check(input int index, input string name, input logic value, input bit pclk_domain);
    if ($isunknown(value)) begin
      if (pclk_domain) begin
        pclk_unknown++;
      end else begin
        clk_unknown++;
      end
      if (!reported[index]) begin
        $display("four-state: at %0t, %s is %b", $realtime, name, value);
        reported[index] = 1'b1;
      end
    end
  endtask

  // Hold both resets, release them together, then idle
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("four-state: both resets held for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_NS / 4.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("four-state: resets released at %0t", $realtime);
    fork
      repeat (CLK_CYCLES) @(posedge clk);
      repeat (PCLK_CYCLES) @(posedge pclk);
    join
    @(negedge pclk);
    $display("four-state: %0d clk samples with %0d unknown, %0d pclk samples with %0d unknown",
             clk_samples, clk_unknown, pclk_samples, pclk_unknown);
    if (clk_samples == 0 || pclk_samples == 0 || clk_unknown + pclk_unknown > 0) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
