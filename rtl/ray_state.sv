// Ray-state memories and access slots

module ray_state (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    output logic         odd_cycle,
    output logic         commit_slot,
    output logic         commit_slot_next,

    input  logic         node_read,
    input  logic [7:0]   node_read_ray,

    input  logic         rec_write,
    input  logic [7:0]   rec_write_ray,
    input  logic [127:0] rec_write_data,

    input  logic         triangle_read,
    input  logic [7:0]   triangle_read_ray,
    output logic         triangle_read_grant,

    input  logic         readout_read,
    input  logic [7:0]   readout_read_ray,
    output logic         readout_read_grant,

    input  logic         load_write,
    input  logic [7:0]   load_write_ray,
    input  logic [127:0] load_org_word,
    input  logic [127:0] load_dir_word,
    input  logic [127:0] load_rcp_word,
    input  logic [127:0] load_rec_word,
    output logic         load_write_grant,

    output logic [127:0] org_rdata,
    output logic [127:0] dir_rdata,
    output logic [127:0] rcp_rdata,
    output logic [127:0] rec_rdata
);

  logic         commit_write;
  logic         load_grant;
  logic         node_grant;
  logic         triangle_turn;

  logic         org_ce;
  logic         dir_ce;
  logic         rcp_ce;
  logic         rec_ce;
  logic         state_we;
  logic         rec_we;
  logic [7:0]   state_addr;
  logic [7:0]   rec_addr;
  logic [127:0] rec_wdata;

  // Alternate node slots and shared slots
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // Hand the next odd slot to a triangle read that has lost one to a commit, so a
  // run of any-hit accepts cannot hold triangle reads back.
  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_turn <= 1'b0;
    end else if (odd_cycle) begin
      triangle_turn <= triangle_read & rec_write;
    end
  end

  // Give the commit unit its slot from a register, with the next cycle's slot a cycle
  // ahead. A turn is set only while a triangle read waits on an odd cycle, and that read
  // can neither be taken nor replaced before an odd cycle grants it, so the triangle
  // read is still waiting on the next odd cycle whenever the turn is set. The slot of
  // that cycle is therefore known from the turn alone.
  assign commit_slot_next = ~odd_cycle & ~triangle_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_slot <= 1'b0;
    end else begin
      commit_slot <= commit_slot_next;
    end
  end

  // Grant odd slots by priority: commit, triangle, readout, load
  assign node_grant          = ~odd_cycle & node_read;
  assign commit_write        = odd_cycle & rec_write;
  assign triangle_read_grant = odd_cycle & ~rec_write & triangle_read;
  assign readout_read_grant  = odd_cycle & ~rec_write & ~triangle_read & readout_read;
  assign load_grant          = odd_cycle & ~rec_write & ~triangle_read & ~readout_read & load_write;
  assign load_write_grant    = load_grant;

  // Drive the three ray-state ports
  assign state_addr = odd_cycle ? (triangle_read ? triangle_read_ray : load_write_ray) : node_read_ray;
  assign state_we   = load_grant;
  assign org_ce     = node_grant | triangle_read_grant | load_grant;
  assign dir_ce     = triangle_read_grant | load_grant;
  assign rcp_ce     = node_grant | triangle_read_grant | load_grant;

  // Drive the hit-record port
  always_comb begin
    rec_ce    = node_grant | commit_write | triangle_read_grant | readout_read_grant | load_grant;
    rec_we    = commit_write | load_grant;
    rec_addr  = node_read_ray;
    rec_wdata = load_rec_word;
    if (commit_write) begin
      rec_addr  = rec_write_ray;
      rec_wdata = rec_write_data;
    end else if (odd_cycle) begin
      if (triangle_read) begin
        rec_addr = triangle_read_ray;
      end else if (readout_read) begin
        rec_addr = readout_read_ray;
      end else begin
        rec_addr = load_write_ray;
      end
    end
  end

  sram_256x128 u_ray_org (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (org_ce),
      .we      (state_we),
      .addr    (state_addr),
      .wdata   (load_org_word),
      .rdata   (org_rdata)
  );

  sram_256x128 u_ray_dir (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (dir_ce),
      .we      (state_we),
      .addr    (state_addr),
      .wdata   (load_dir_word),
      .rdata   (dir_rdata)
  );

  sram_256x128 u_ray_rcp (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (rcp_ce),
      .we      (state_we),
      .addr    (state_addr),
      .wdata   (load_rcp_word),
      .rdata   (rcp_rdata)
  );

  sram_256x128 u_hit_rec (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (rec_ce),
      .we      (rec_we),
      .addr    (rec_addr),
      .wdata   (rec_wdata),
      .rdata   (rec_rdata)
  );

  // Check the slot rules, and that the registered slot is the one the rule gives
  assert property (@(posedge clk) disable iff (rst) commit_slot == (odd_cycle & ~(triangle_turn & triangle_read)));
  assert property (@(posedge clk) disable iff (rst) !(rec_write && !commit_slot));
  assert property (@(posedge clk) disable iff (rst) !(node_read && odd_cycle));

endmodule
