// Result queue

module result_queue
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic [2:0]   reserve_command,
    input  logic         reserve_loader,
    output logic [5:0]   free,

    input  logic         node_valid,
    input  result_t      node_result,
    input  logic         triangle_valid,
    input  result_t      triangle_result,
    input  logic         local_valid,
    input  result_t      local_result,
    input  logic         loader_valid,
    output logic         loader_ready,
    input  result_t      loader_result,
    output logic         loader_pending,

    output logic         trv_res_valid,
    input  logic         trv_res_ready,
    output logic [63:0]  trv_res_data
);

  localparam int DEPTH = 32;
  localparam int STORED_PAYLOAD = 34;
  localparam int STORED_WIDTH = 3 + 8 + 10 + STORED_PAYLOAD;

  typedef logic [STORED_WIDTH-1:0] stored_t;

  stored_t      entry [DEPTH];
  stored_t      entry_next [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [5:0]   count;
  logic [5:0]   count_next;
  logic [1:0]   write_count;
  logic         pop;
  logic         output_ready;
  logic         hold_valid;
  result_t      hold_result;
  logic         hold_write;
  logic         shared_valid;
  result_t      shared_result;
  logic [2:0]   lane_valid;
  stored_t      lane_data [3];
  logic [4:0]   lane_pointer [3];
  result_t      head;

  // Drop the payload bits that no result uses
  function automatic stored_t pack(input result_t value);
    pack = {value.kind, value.ray, value.cookie, value.payload[STORED_PAYLOAD-1:0]};
  endfunction

  // Hold a loader result until the shared lane is idle
  assign loader_ready   = ~hold_valid & ~rst;
  assign loader_pending = hold_valid;
  assign hold_write     = hold_valid & ~local_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (loader_valid && loader_ready) begin
      hold_valid <= 1'b1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  gated_register #(.WIDTH($bits(result_t))) u_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (loader_valid & loader_ready),
      .d       (loader_result),
      .q       (hold_result)
  );

  assign shared_valid  = local_valid | hold_valid;
  assign shared_result = local_valid ? local_result : hold_result;

  // Write up to three results a cycle in lane order
  assign lane_valid   = {shared_valid, triangle_valid, node_valid};
  assign lane_data[0] = pack(node_result);
  assign lane_data[1] = pack(triangle_result);
  assign lane_data[2] = pack(shared_result);

  always_comb begin
    lane_pointer[0] = write_pointer;
    lane_pointer[1] = write_pointer + 5'(lane_valid[0]);
    lane_pointer[2] = write_pointer + 5'(lane_valid[0]) + 5'(lane_valid[1]);
    write_count     = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(lane_valid[2]);
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e] = '0;
      entry_load[e] = 1'b0;
      for (int lane = 0; lane < 3; lane++) begin
        if (lane_valid[lane] && lane_pointer[lane] == 5'(e)) begin
          entry_next[e] = entry_next[e] | lane_data[lane];
          entry_load[e] = 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    gated_register #(.WIDTH(STORED_WIDTH)) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (entry_load[e]),
        .d       (entry_next[e]),
        .q       (entry[e])
    );
  end

  // Move the oldest result to the port
  assign pop        = (count != 6'd0) & output_ready;
  assign count_next = count + 6'(write_count) - 6'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(write_count);
      read_pointer  <= read_pointer + 5'(pop);
      count         <= count_next;
    end
  end

  assign head.kind    = entry[read_pointer][STORED_WIDTH-1 -: 3];
  assign head.ray     = entry[read_pointer][STORED_WIDTH-4 -: 8];
  assign head.cookie  = entry[read_pointer][STORED_WIDTH-12 -: 10];
  assign head.payload = {9'd0, entry[read_pointer][STORED_PAYLOAD-1:0]};

  skid_buffer #(.WIDTH(64)) u_port (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (count != 6'd0),
      .in_ready  (output_ready),
      .in_data   (head),
      .hold      (1'b0),
      .out_valid (trv_res_valid),
      .out_ready (trv_res_ready),
      .out_data  (trv_res_data)
  );

  // Free a reserved slot as its result leaves the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 6'(DEPTH);
    end else begin
      free <= free - 6'(reserve_command) - 6'(reserve_loader) + 6'(pop);
    end
  end

  // Check that reservations keep the queue from overflowing
  assert property (@(posedge clk) disable iff (rst) count_next <= 6'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) count + 6'(free) <= 6'(DEPTH));

endmodule
