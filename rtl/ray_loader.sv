// Ray loader

module ray_loader
  import salon_pkg::*;
#(
    parameter int FREE_WIDTH = 6
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_port,
    input  logic         scan_en,

    input  logic         shd_ray_valid,
    output logic         shd_ray_ready,
    input  logic [287:0] shd_ray_data,

    input  logic [FREE_WIDTH-1:0] result_free,
    output logic         result_reserve,
    output logic         result_waiting,

    output logic         load_valid,
    input  logic         load_ready,
    output logic [31:0]  load_divisor,
    output logic [31:0]  load_mult_x,
    output logic [31:0]  load_mult_y,
    output logic [2:0]   load_tag,
    input  logic         load_done,
    input  logic [31:0]  load_quotient,
    input  logic [31:0]  load_product_x,
    input  logic [31:0]  load_product_y,
    input  logic [2:0]   load_done_tag,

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
  localparam int ENTRIES = 2;

  typedef enum logic [2:0] {
    ENTRY_EMPTY,
    ENTRY_FILLED,
    ENTRY_ISSUE,
    ENTRY_COLLECT,
    ENTRY_WRITE,
    ENTRY_REPORT
  } entry_state_t;

  typedef struct packed {
    logic [7:0]       slot;
    logic [2:0][31:0] origin;
    logic [2:0][31:0] direction;
    logic [31:0]      tmin;
    logic [31:0]      tmax;
    logic [9:0]       cookie;
    logic             reserved_set;
  } ray_t;

  // port
  logic         ready_reg;
  logic         ready_next;
  logic         transfer;
  logic [3:0]   spacing;
  logic         fill_entry;
  logic         fill_free_next;
  ray_t         port_ray;

  // entries
  entry_state_t state [ENTRIES];
  ray_t         ray [ENTRIES];
  logic [2:0]   reason [ENTRIES];
  logic [1:0]   kz [ENTRIES];
  logic         swap [ENTRIES];
  logic [1:0]   done_count [ENTRIES];
  logic [2:0][31:0] reciprocal [ENTRIES];
  logic [31:0]  shear_x [ENTRIES];
  logic [31:0]  shear_y [ENTRIES];

  // check and issue
  logic         issue_entry;
  logic [1:0]   issue_axis;
  ray_t         head;
  logic         check;
  logic         check_bad;
  logic [ENTRIES-1:0] entry_bad;
  logic         issue;
  logic         issue_last;
  logic [1:0]   head_kx;
  logic [1:0]   head_ky;

  // write and report
  logic         retire_entry;
  logic         retire;
  logic         done_entry;
  logic [1:0]   done_axis;

  // Read a subnormal as zero of the same sign
  function automatic logic [31:0] flush(input logic [31:0] value);
    flush = value;
    if (value[30:23] == 8'd0) begin
      flush[22:0] = 23'd0;
    end
  endfunction

  function automatic logic [1:0] axis_after(input logic [1:0] axis);
    axis_after = (axis == 2'd2) ? 2'd0 : axis + 2'd1;
  endfunction

  function automatic logic [1:0] axis_before(input logic [1:0] axis);
    axis_before = (axis == 2'd0) ? 2'd2 : axis - 2'd1;
  endfunction

  // Take a ray at most once every 15 cycles, into the next entry once it is free
  assign transfer = shd_ray_valid & ready_reg;

  assign fill_free_next = (state[fill_entry] == ENTRY_EMPTY) | (retire & (retire_entry == fill_entry));

  // Kept, so that synthesis does not merge ready_reg with the port's copy below
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing    <= 4'd0;
      ready_reg  <= 1'b0;
      fill_entry <= 1'b0;
    end else begin
      if (transfer) begin
        spacing <= 4'(RAY_INTERVAL - 1);
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
      ready_reg <= ready_next;
      if (transfer) begin
        fill_entry <= ~fill_entry;
      end
    end
  end

  assign ready_next = ~transfer & (spacing <= 4'd1) & fill_free_next;

  // The port's ready is a copy that drives nothing else, so it can sit by its pin. It
  // also clears from rst_port, the synchronizer's reset, one edge before the loader.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      shd_ray_ready <= 1'b0;
    end else begin
      shd_ray_ready <= ready_next;
    end
  end

  // Land the ray with subnormals flushed
  always_comb begin
    port_ray.slot = shd_ray_data[7:0];
    for (int a = 0; a < 3; a++) begin
      port_ray.origin[a]    = flush(shd_ray_data[8 + 32 * a +: 32]);
      port_ray.direction[a] = flush(shd_ray_data[104 + 32 * a +: 32]);
    end
    port_ray.tmin         = flush(shd_ray_data[231:200]);
    port_ray.tmax         = flush(shd_ray_data[263:232]);
    port_ray.cookie       = shd_ray_data[273:264];
    port_ray.reserved_set = shd_ray_data[287:274] != 14'd0;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_ray
    gated_register #(.WIDTH($bits(ray_t))) u_ray (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (transfer && fill_entry == 1'(e)),
        .d       (port_ray),
        .q       (ray[e])
    );
  end

  // Check the oldest unchecked ray once its result slot is reserved. Commands leave
  // the last free slot to a waiting ray, so the command stream cannot starve loads.
  assign head           = ray[issue_entry];
  assign result_waiting = state[issue_entry] == ENTRY_FILLED;
  assign check          = result_waiting & (result_free != '0);
  assign result_reserve = check;

  // Check both entries at once, each from its own register, so that the entry pick
  // comes after the compares rather than before them
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    logic [5:0] component_bad;
    logic [2:0] direction_zero;
    logic       tmin_nan;
    logic       tmin_negative;
    logic       tmax_nan;
    logic       tmin_above_tmax;
    logic [2:0] check_reason;
    logic [1:0] check_kz;
    logic       check_swap;

    always_comb begin
      for (int a = 0; a < 3; a++) begin
        component_bad[a]     = ray[e].origin[a][30:23] >= 8'd191;
        component_bad[a + 3] = ray[e].direction[a][30:23] >= 8'd191;
        direction_zero[a]    = ray[e].direction[a][30:0] == 31'd0;
      end
      tmin_nan        = (ray[e].tmin[30:23] == 8'hFF) & (ray[e].tmin[22:0] != 23'd0);
      tmax_nan        = (ray[e].tmax[30:23] == 8'hFF) & (ray[e].tmax[22:0] != 23'd0);
      tmin_negative   = ray[e].tmin[31] & (ray[e].tmin[30:0] != 31'd0);
      tmin_above_tmax = ray[e].tmax[31] ? (ray[e].tmax[30:0] != 31'd0) | (ray[e].tmin[30:0] != 31'd0)
                                        : (ray[e].tmin[30:0] > ray[e].tmax[30:0]);
    end

    // Pick the lowest failing reason
    always_comb begin
      if (component_bad != 6'd0) begin
        check_reason = 3'd1;
      end else if (direction_zero == 3'b111) begin
        check_reason = 3'd2;
      end else if (tmin_nan || tmin_negative || tmax_nan || tmin_above_tmax) begin
        check_reason = 3'd3;
      end else if (ray[e].reserved_set) begin
        check_reason = 3'd4;
      end else begin
        check_reason = 3'd0;
      end
    end

    // Choose the major axis, the lowest one on a tie
    always_comb begin
      if (ray[e].direction[1][30:0] > ray[e].direction[0][30:0]) begin
        check_kz = (ray[e].direction[2][30:0] > ray[e].direction[1][30:0]) ? 2'd2 : 2'd1;
      end else begin
        check_kz = (ray[e].direction[2][30:0] > ray[e].direction[0][30:0]) ? 2'd2 : 2'd0;
      end
      check_swap = ray[e].direction[check_kz][31];
    end

    assign entry_bad[e] = check_reason != 3'd0;

    gated_register #(.WIDTH(6)) u_check (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (check && issue_entry == 1'(e)),
        .d       ({check_reason, check_kz, check_swap}),
        .q       ({reason[e], kz[e], swap[e]})
    );
  end

  assign check_bad = entry_bad[issue_entry];

  // Issue the three divider operations of the checked ray, axis by axis
  assign load_valid = state[issue_entry] == ENTRY_ISSUE;
  assign issue      = load_valid & load_ready;
  assign issue_last = issue & (issue_axis == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_entry <= 1'b0;
      issue_axis  <= 2'd0;
    end else begin
      if (issue) begin
        issue_axis <= issue_last ? 2'd0 : issue_axis + 2'd1;
      end
      if (issue_last || (check && check_bad)) begin
        issue_entry <= ~issue_entry;
      end
    end
  end

  // Replace a zero component by 2^-64 of its sign
  assign head_kx      = swap[issue_entry] ? axis_before(kz[issue_entry]) : axis_after(kz[issue_entry]);
  assign head_ky      = swap[issue_entry] ? axis_after(kz[issue_entry]) : axis_before(kz[issue_entry]);
  assign load_divisor = (head.direction[issue_axis][30:0] == 31'd0) ? {head.direction[issue_axis][31], 31'h1F800000}
                                                                    : head.direction[issue_axis];
  assign load_tag     = {issue_entry, issue_axis};
  assign load_mult_x  = (issue_axis == kz[issue_entry]) ? head.direction[head_kx] : 32'd0;
  assign load_mult_y  = (issue_axis == kz[issue_entry]) ? head.direction[head_ky] : 32'd0;

  // Collect reciprocals and the shear constants of the kz axis
  assign done_entry = load_done_tag[2];
  assign done_axis  = load_done_tag[1:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_collect
    for (genvar a = 0; a < 3; a++) begin : g_axis
      gated_register #(.WIDTH(32)) u_reciprocal (
          .clk     (clk),
          .scan_en (scan_en),
          .enable  (load_done && done_entry == 1'(e) && done_axis == 2'(a)),
          .d       (load_quotient),
          .q       (reciprocal[e][a])
      );
    end

    gated_register #(.WIDTH(64)) u_shear (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load_done && done_entry == 1'(e) && done_axis == kz[e]),
        .d       ({load_product_y, load_product_x}),
        .q       ({shear_y[e], shear_x[e]})
    );
  end

  // Step each entry through check, issue, collection, write and report
  assign retire = (state[retire_entry] == ENTRY_REPORT) & result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]      <= ENTRY_EMPTY;
        done_count[e] <= 2'd0;
      end
      retire_entry <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (state[e])
          ENTRY_EMPTY: begin
            if (transfer && fill_entry == 1'(e)) begin
              state[e] <= ENTRY_FILLED;
            end
          end
          ENTRY_FILLED: begin
            done_count[e] <= 2'd0;
            if (check && issue_entry == 1'(e)) begin
              state[e] <= entry_bad[e] ? ENTRY_REPORT : ENTRY_ISSUE;
            end
          end
          ENTRY_ISSUE: begin
            if (issue_last && issue_entry == 1'(e)) begin
              state[e] <= ENTRY_COLLECT;
            end
          end
          ENTRY_COLLECT: begin
            if (load_done && done_entry == 1'(e) && done_count[e] == 2'd2) begin
              state[e] <= ENTRY_WRITE;
            end
          end
          ENTRY_WRITE: begin
            if (load_write_grant && retire_entry == 1'(e)) begin
              state[e] <= ENTRY_REPORT;
            end
          end
          ENTRY_REPORT: begin
            if (retire && retire_entry == 1'(e)) begin
              state[e] <= ENTRY_EMPTY;
            end
          end
          default: begin
            state[e] <= ENTRY_EMPTY;
          end
        endcase
        if (load_done && done_entry == 1'(e)) begin
          done_count[e] <= done_count[e] + 2'd1;
        end
      end
      if (retire) begin
        retire_entry <= ~retire_entry;
      end
    end
  end

  // Write the oldest ray's state. Pack kz and the winding swap into bits that are constant by range.
  assign load_write     = state[retire_entry] == ENTRY_WRITE;
  assign load_write_ray = ray[retire_entry].slot;
  assign load_org_word  = {swap[retire_entry], ray[retire_entry].tmin[30:0], ray[retire_entry].origin};
  assign load_dir_word  = {shear_x[retire_entry][31], kz[retire_entry][0], shear_x[retire_entry][29:0],
                           ray[retire_entry].direction};
  assign load_rcp_word  = {shear_y[retire_entry][31], kz[retire_entry][1], shear_y[retire_entry][29:0],
                           reciprocal[retire_entry]};
  assign load_rec_word  = {32'd0, 32'd0, 32'hFFFFFFFF, ray[retire_entry].tmax};

  // Report the load after the write, or the rejection without one
  assign result_valid   = state[retire_entry] == ENTRY_REPORT;
  assign result.kind    = (reason[retire_entry] == 3'd0) ? RES_LOADED : RES_REJECTED;
  assign result.ray     = ray[retire_entry].slot;
  assign result.cookie  = ray[retire_entry].cookie;
  assign result.payload = {40'd0, reason[retire_entry]};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_loaded   <= 1'b0;
      count_rejected <= 1'b0;
    end else begin
      count_loaded   <= retire & (reason[retire_entry] == 3'd0);
      count_rejected <= retire & (reason[retire_entry] != 3'd0);
    end
  end

  // Check that divider results only arrive for rays that wait for them
  assert property (@(posedge clk) disable iff (rst)
      !(load_done && state[done_entry] != ENTRY_ISSUE && state[done_entry] != ENTRY_COLLECT));

endmodule
