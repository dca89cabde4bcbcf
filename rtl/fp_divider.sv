// Shared iterative divider

module fp_divider #(
    parameter int TAG_WIDTH = 2
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    input  logic                 hit_valid,
    input  logic [31:0]          hit_det,
    input  logic [31:0]          hit_t_num,
    input  logic [31:0]          hit_u_num,
    input  logic [31:0]          hit_v_num,

    output logic                 hit_done,
    output logic [31:0]          hit_t,
    output logic [31:0]          hit_u,
    output logic [31:0]          hit_v,

    input  logic                 load_valid,
    output logic                 load_ready,
    input  logic [31:0]          load_divisor,
    input  logic [31:0]          load_mult_x,
    input  logic [31:0]          load_mult_y,
    input  logic [TAG_WIDTH-1:0] load_tag,

    output logic                 load_done,
    output logic [31:0]          load_quotient,
    output logic [31:0]          load_product_x,
    output logic [31:0]          load_product_y,
    output logic [TAG_WIDTH-1:0] load_done_tag,

    output logic                 load_starved
);

  localparam int MULTIPLY_STAGES = 2;
  localparam int STARVE_CYCLES = 64;
  localparam logic [31:0] ONE = 32'h3F800000;

  logic [1:0]           queue_count;
  logic [1:0]           queue_count_next;
  logic [7:0]           queue_filled;
  logic [127:0]         queue_head;
  logic [127:0]         queue_tail;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_head_write;
  logic                 queue_tail_write;
  logic [127:0]         queue_head_data;
  logic [127:0]         queue_tail_data;
  logic                 queue_head_gated_clk;
  logic                 queue_tail_gated_clk;

  logic                 recip_ready;
  logic                 recip_releasing;
  logic                 recip_rounding;
  logic [31:0]          recip_quotient;
  logic                 start_queue;
  logic                 start_hit;
  logic                 start_load;
  logic                 start;
  logic [31:0]          start_divisor;
  logic [31:0]          start_multiplicand [3];

  logic                 operation_gated_clk;
  logic                 operation_load;
  logic [TAG_WIDTH-1:0] operation_tag;
  logic [31:0]          operation_multiplicand [3];

  logic                 multiplicand_enable;
  logic                 multiplicand_gated_clk;
  logic [31:0]          multiplicand [3];
  logic                 post_load;
  logic [TAG_WIDTH-1:0] post_tag;
  logic [MULTIPLY_STAGES+1:0] slot;
  logic [31:0]          product;

  logic                 first_result_gated_clk;
  logic                 second_result_gated_clk;
  logic [31:0]          first_result;
  logic [31:0]          second_result;
  logic                 done_load;
  logic [TAG_WIDTH-1:0] done_tag;

  logic [5:0]           wait_count;

  // Choose the next operation; hits go first
  assign start_queue = recip_ready & (queue_count != 2'd0);
  assign start_hit = recip_ready & (queue_count == 2'd0) & hit_valid;
  assign load_ready = ~rst & recip_ready & (queue_count == 2'd0) & ~hit_valid;
  assign start_load = load_ready & load_valid;
  assign start = start_queue | start_hit | start_load;

  // Queue hits that find the divider busy
  assign queue_push = hit_valid & ~start_hit;
  assign queue_pop = start_queue;

  always_comb begin
    queue_head_write = 1'b0;
    queue_tail_write = 1'b0;
    queue_head_data = {hit_det, hit_t_num, hit_u_num, hit_v_num};
    queue_tail_data = {hit_det, hit_t_num, hit_u_num, hit_v_num};
    case (queue_count)
      2'd0: begin
        queue_head_write = queue_push;
      end
      2'd1: begin
        queue_head_write = queue_push & queue_pop;
        queue_tail_write = queue_push & ~queue_pop;
      end
      default: begin
        queue_head_write = queue_pop;
        queue_tail_write = queue_push & queue_pop;
        queue_head_data = queue_tail;
      end
    endcase
  end

  clock_gate u_queue_head_gate (
      .clk         (clk),
      .enable      (queue_head_write),
      .test_enable (scan_en),
      .gated_clk   (queue_head_gated_clk)
  );

  always_ff @(posedge queue_head_gated_clk) begin
    queue_head <= queue_head_data;
  end

  clock_gate u_queue_tail_gate (
      .clk         (clk),
      .enable      (queue_tail_write),
      .test_enable (scan_en),
      .gated_clk   (queue_tail_gated_clk)
  );

  always_ff @(posedge queue_tail_gated_clk) begin
    queue_tail <= queue_tail_data;
  end

  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // Copy the queue state for the operand mux, one copy per 16 bits.
  // Each copy is a separate kept process, because synthesis merges identical flops otherwise.
  for (genvar copy = 0; copy < 8; copy++) begin : queue_filled_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_filled[copy] <= 1'b0;
      end else begin
        queue_filled[copy] <= queue_count_next != 2'd0;
      end
    end
  end

  // Flag a hit pushed into a full queue; at the specified hit rate one entry is used
  queue_overflow: assert property (@(posedge clk) disable iff (rst)
      !(queue_push && !queue_pop && queue_count == 2'd2));

  // Select the operands of the starting operation. The selects leave out the
  // divider's ready flag, because the operands are only loaded on a start.
  always_comb begin
    logic [127:0] hit_operands;
    logic [127:0] load_operands;
    logic [127:0] selected;
    hit_operands = {hit_det, hit_t_num, hit_u_num, hit_v_num};
    load_operands = {load_divisor, ONE, load_mult_x, load_mult_y};
    for (int slice = 0; slice < 8; slice++) begin
      if (queue_filled[slice]) begin
        selected[16 * slice +: 16] = queue_head[16 * slice +: 16];
      end else if (hit_valid) begin
        selected[16 * slice +: 16] = hit_operands[16 * slice +: 16];
      end else begin
        selected[16 * slice +: 16] = load_operands[16 * slice +: 16];
      end
    end
    start_divisor = selected[127:96];
    start_multiplicand[0] = selected[95:64];
    start_multiplicand[1] = selected[63:32];
    start_multiplicand[2] = selected[31:0];
  end

  // Form the reciprocal
  fp32_recip u_recip (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .start     (start),
      .divisor   (start_divisor),
      .ready     (recip_ready),
      .releasing (recip_releasing),
      .rounding  (recip_rounding),
      .quotient  (recip_quotient)
  );

  // Hold the multiplicands while the reciprocal is formed
  clock_gate u_operation_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (operation_gated_clk)
  );

  always_ff @(posedge operation_gated_clk) begin
    operation_load <= start_load;
    operation_tag <= load_tag;
    operation_multiplicand <= start_multiplicand;
  end

  // Feed one multiplicand a cycle; a load multiplies its quotient by 1.0.
  // They move on in the cycle when the next operation may overwrite them.
  assign multiplicand_enable = recip_releasing | slot[0] | slot[1];

  clock_gate u_multiplicand_gate (
      .clk         (clk),
      .enable      (multiplicand_enable),
      .test_enable (scan_en),
      .gated_clk   (multiplicand_gated_clk)
  );

  always_ff @(posedge multiplicand_gated_clk) begin
    if (recip_releasing) begin
      multiplicand <= operation_multiplicand;
      post_load <= operation_load;
      post_tag <= operation_tag;
    end else begin
      multiplicand[0] <= multiplicand[1];
      multiplicand[1] <= multiplicand[2];
    end
  end

  fp32_mul #(
      .STAGES (MULTIPLY_STAGES)
  ) u_multiplier (
      .clk     (clk),
      .a       (recip_quotient),
      .b       (multiplicand[0]),
      .product (product)
  );

  // Track each product slot through the multiplier
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= {slot[MULTIPLY_STAGES:0], recip_rounding};
    end
  end

  // Capture the first two products; the third is read from the multiplier's output register.
  // The requester and tag move on with the first product, because the next operation
  // overwrites them in the cycle before the last product.
  clock_gate u_first_result_gate (
      .clk         (clk),
      .enable      (slot[MULTIPLY_STAGES]),
      .test_enable (scan_en),
      .gated_clk   (first_result_gated_clk)
  );

  always_ff @(posedge first_result_gated_clk) begin
    first_result <= product;
    done_load <= post_load;
    done_tag <= post_tag;
  end

  clock_gate u_second_result_gate (
      .clk         (clk),
      .enable      (slot[MULTIPLY_STAGES + 1]),
      .test_enable (scan_en),
      .gated_clk   (second_result_gated_clk)
  );

  always_ff @(posedge second_result_gated_clk) begin
    second_result <= product;
  end

  // Report the operation while its last product is on the multiplier output
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_done <= 1'b0;
      load_done <= 1'b0;
    end else begin
      hit_done <= slot[MULTIPLY_STAGES + 1] & ~done_load;
      load_done <= slot[MULTIPLY_STAGES + 1] & done_load;
    end
  end

  assign hit_t = first_result;
  assign hit_u = second_result;
  assign hit_v = product;
  assign load_quotient = first_result;
  assign load_product_x = second_result;
  assign load_product_y = product;
  assign load_done_tag = done_tag;

  // Flag a load that has waited 64 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 6'd0;
      load_starved <= 1'b0;
    end else if (load_valid & ~load_ready) begin
      if (wait_count == 6'(STARVE_CYCLES - 1)) begin
        load_starved <= 1'b1;
      end else begin
        wait_count <= wait_count + 6'd1;
      end
    end else begin
      wait_count <= 6'd0;
      load_starved <= 1'b0;
    end
  end

endmodule
