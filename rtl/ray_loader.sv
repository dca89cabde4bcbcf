// Ray loader

module ray_loader
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         shd_ray_valid,
    output logic         shd_ray_ready,
    input  logic [287:0] shd_ray_data,

    input  logic [5:0]   result_free,
    output logic         result_reserve,

    output logic         load_valid,
    input  logic         load_ready,
    output logic [31:0]  load_divisor,
    output logic [31:0]  load_mult_x,
    output logic [31:0]  load_mult_y,
    output logic [1:0]   load_tag,
    input  logic         load_done,
    input  logic [31:0]  load_quotient,
    input  logic [31:0]  load_product_x,
    input  logic [31:0]  load_product_y,
    input  logic [1:0]   load_done_tag,

    output logic         load_write,
    output logic [7:0]   load_write_ray,
    output logic [127:0] load_org_word,
    output logic [127:0] load_dir_word,
    output logic [127:0] load_rcp_word,
    output logic [127:0] load_rec_word,
    input  logic         load_write_grant,

    output logic         result_valid,
    input  logic         result_ready,
    output result_t      result,

    output logic         count_loaded,
    output logic         count_rejected
);

  localparam int RAY_INTERVAL = 15;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_CLASSIFY,
    LOAD_CHECK,
    LOAD_DIVIDE,
    LOAD_WRITE,
    LOAD_RESULT
  } load_state_t;

  load_state_t  state;
  logic         take_clk;
  logic         classify_clk;
  logic         check_clk;
  logic         done_clk;

  // port
  logic         port_hold;
  logic [3:0]   interval;
  logic         ray_valid;
  logic         ray_take;
  logic [287:0] ray_data;

  // ray fields
  logic [7:0]   slot;
  logic [2:0][31:0] origin_in;
  logic [2:0][31:0] direction_in;
  logic [31:0]  tmin_in;
  logic [31:0]  tmax_in;
  logic [9:0]   cookie;
  logic [13:0]  reserved_in;
  logic [9:0]   ray_cookie;

  // classified ray
  logic [2:0][31:0] origin;
  logic [2:0][31:0] direction;
  logic [31:0]  tmin;
  logic [31:0]  tmax;
  logic [5:0]   component_bad;
  logic [2:0]   direction_zero;
  logic         tmin_nan;
  logic         tmin_negative;
  logic         tmax_nan;
  logic         tmin_above_tmax;
  logic         reserved_set;

  // checked ray
  logic [2:0]   reason;
  logic [1:0]   kz;
  logic [1:0]   kx;
  logic [1:0]   ky;
  logic         swap;
  logic [1:0]   kz_next;
  logic [2:0][31:0] divisor;

  // divider
  logic [1:0]   issue_axis;
  logic [1:0]   done_count;
  logic [2:0][31:0] reciprocal;
  logic [31:0]  shear_x;
  logic [31:0]  shear_y;

  // Read a subnormal as zero of the same sign
  function automatic logic [31:0] flush(input logic [31:0] value);
    flush = value;
    if (value[30:23] == 8'd0) begin
      flush[22:0] = 23'd0;
    end
  endfunction

  // Take rays through a skid buffer, at most one every 15 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      interval <= 4'd0;
    end else if (shd_ray_valid && shd_ray_ready) begin
      interval <= 4'(RAY_INTERVAL - 1);
    end else if (interval != 4'd0) begin
      interval <= interval - 4'd1;
    end
  end

  assign port_hold = (shd_ray_valid & shd_ray_ready) | (interval > 4'd1);

  skid_buffer #(.WIDTH(288)) u_ray (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (shd_ray_valid),
      .in_ready  (shd_ray_ready),
      .in_data   (shd_ray_data),
      .hold      (port_hold),
      .out_valid (ray_valid),
      .out_ready (ray_take),
      .out_data  (ray_data)
  );

  // Reserve the result slot as the ray is taken
  assign ray_take       = ray_valid & (state == LOAD_IDLE) & (result_free >= 6'd5);
  assign result_reserve = ray_take;

  assign slot         = ray_data[7:0];
  assign origin_in    = ray_data[103:8];
  assign direction_in = ray_data[199:104];
  assign tmin_in      = ray_data[231:200];
  assign tmax_in      = ray_data[263:232];
  assign cookie       = ray_data[273:264];
  assign reserved_in  = ray_data[287:274];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD_IDLE;
    end else begin
      case (state)
        LOAD_IDLE: begin
          if (ray_take) begin
            state <= LOAD_CLASSIFY;
          end
        end
        LOAD_CLASSIFY: begin
          state <= LOAD_CHECK;
        end
        LOAD_CHECK: begin
          state <= (reason != 3'd0) ? LOAD_RESULT : LOAD_DIVIDE;
        end
        LOAD_DIVIDE: begin
          if (load_done && done_count == 2'd2) begin
            state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          if (load_write_grant) begin
            state <= LOAD_RESULT;
          end
        end
        LOAD_RESULT: begin
          if (result_ready) begin
            state <= LOAD_IDLE;
          end
        end
        default: begin
          state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Gate the clocks of the staged registers
  clock_gate u_take_gate (
      .clk         (clk),
      .enable      (ray_take),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
  );

  clock_gate u_classify_gate (
      .clk         (clk),
      .enable      (state == LOAD_CLASSIFY),
      .test_enable (scan_en),
      .gated_clk   (classify_clk)
  );

  clock_gate u_check_gate (
      .clk         (clk),
      .enable      (state == LOAD_CHECK),
      .test_enable (scan_en),
      .gated_clk   (check_clk)
  );

  clock_gate u_done_gate (
      .clk         (clk),
      .enable      (load_done),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
  );

  // Hold the ray's own fields, with subnormals flushed
  always_ff @(posedge take_clk) begin
    load_write_ray <= slot;
    for (int a = 0; a < 3; a++) begin
      origin[a]    <= flush(origin_in[a]);
      direction[a] <= flush(direction_in[a]);
    end
    tmin         <= flush(tmin_in);
    tmax         <= flush(tmax_in);
    reserved_set <= (reserved_in != 14'd0);
    ray_cookie   <= cookie;
  end

  // Classify each component
  always_ff @(posedge classify_clk) begin
    for (int a = 0; a < 3; a++) begin
      component_bad[a]     <= (origin[a][30:23] >= 8'd191);
      component_bad[a + 3] <= (direction[a][30:23] >= 8'd191);
      direction_zero[a]    <= (direction[a][30:0] == 31'd0);
    end
    tmin_nan        <= (tmin[30:23] == 8'hFF) & (tmin[22:0] != 23'd0);
    tmax_nan        <= (tmax[30:23] == 8'hFF) & (tmax[22:0] != 23'd0);
    tmin_negative   <= tmin[31] & (tmin[30:0] != 31'd0);
    tmin_above_tmax <= tmax[31] ? (tmax[30:0] != 31'd0) | (tmin[30:0] != 31'd0) : (tmin[30:0] > tmax[30:0]);
    if (direction[1][30:0] > direction[0][30:0]) begin
      kz_next <= (direction[2][30:0] > direction[1][30:0]) ? 2'd2 : 2'd1;
    end else begin
      kz_next <= (direction[2][30:0] > direction[0][30:0]) ? 2'd2 : 2'd0;
    end
  end

  // Choose the axis order and the lowest failing reason
  always_ff @(posedge check_clk) begin
    if (component_bad != 6'd0) begin
      reason <= 3'd1;
    end else if (direction_zero == 3'b111) begin
      reason <= 3'd2;
    end else if (tmin_nan || tmin_negative || tmax_nan || tmin_above_tmax) begin
      reason <= 3'd3;
    end else if (reserved_set) begin
      reason <= 3'd4;
    end else begin
      reason <= 3'd0;
    end
    kz   <= kz_next;
    swap <= direction[kz_next][31];
    if (direction[kz_next][31]) begin
      kx <= (kz_next == 2'd0) ? 2'd2 : kz_next - 2'd1;
      ky <= (kz_next == 2'd2) ? 2'd0 : kz_next + 2'd1;
    end else begin
      kx <= (kz_next == 2'd2) ? 2'd0 : kz_next + 2'd1;
      ky <= (kz_next == 2'd0) ? 2'd2 : kz_next - 2'd1;
    end
    for (int a = 0; a < 3; a++) begin
      divisor[a] <= direction_zero[a] ? {direction[a][31], 31'h1F800000} : direction[a];
    end
  end

  // Issue the three divider operations, axis by axis
  always_ff @(posedge clk) begin
    if (state != LOAD_DIVIDE) begin
      issue_axis <= 2'd0;
      done_count <= 2'd0;
    end else begin
      if (load_valid && load_ready) begin
        issue_axis <= issue_axis + 2'd1;
      end
      if (load_done) begin
        done_count <= done_count + 2'd1;
      end
    end
  end

  assign load_valid   = (state == LOAD_DIVIDE) & (issue_axis != 2'd3);
  assign load_divisor = divisor[issue_axis];
  assign load_tag     = issue_axis;
  assign load_mult_x  = (issue_axis == kz) ? direction[kx] : 32'd0;
  assign load_mult_y  = (issue_axis == kz) ? direction[ky] : 32'd0;

  // Collect reciprocals and the shear constants of the kz axis
  always_ff @(posedge done_clk) begin
    reciprocal[load_done_tag] <= load_quotient;
    if (load_done_tag == kz) begin
      shear_x <= load_product_x;
      shear_y <= load_product_y;
    end
  end

  // Pack kz and the winding swap into bits that are constant by range
  assign load_write    = (state == LOAD_WRITE);
  assign load_org_word = {swap, tmin[30:0], origin};
  assign load_dir_word = {shear_x[31], kz[0], shear_x[29:0], direction};
  assign load_rcp_word = {shear_y[31], kz[1], shear_y[29:0], reciprocal};
  assign load_rec_word = {32'd0, 32'd0, 32'hFFFFFFFF, tmax};

  // Report the load after the write, or the rejection without one
  assign result_valid   = (state == LOAD_RESULT);
  assign result.kind    = (reason == 3'd0) ? RES_LOADED : RES_REJECTED;
  assign result.ray     = load_write_ray;
  assign result.cookie  = ray_cookie;
  assign result.payload = {40'd0, reason};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_loaded   <= 1'b0;
      count_rejected <= 1'b0;
    end else begin
      count_loaded   <= result_valid & result_ready & (reason == 3'd0);
      count_rejected <= result_valid & result_ready & (reason != 3'd0);
    end
  end

  // Check the divider returns no more than three results a ray
  assert property (@(posedge clk) disable iff (rst) !(load_done && state != LOAD_DIVIDE));

endmodule
