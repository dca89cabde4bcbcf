// APB3 slave and register file

module apb_regs #(
    parameter int BOX_LANES = 1
) (
    input  logic        pclk,
    input  logic        prst,
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        omm_enable,
    output logic        invalidate,
    input  logic        invalidate_busy,

    input  logic        event_l1_drop,
    input  logic        event_ahit_drop,
    input  logic        event_ray_loaded,
    input  logic        event_ray_rejected,
    input  logic        event_node,
    input  logic        event_triangle,
    input  logic        event_commit,
    input  logic        event_ahit_request,
    input  logic        event_omm_fill,
    input  logic        event_omm_unknown
);

  localparam logic [31:0] BLOCK_ID = 32'h17010001;
  localparam int COUNTERS = 10;
  localparam int ABANDON_CYCLES = 4;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ORPHAN,
    BUS_DRAIN
  } bus_state_t;

  // pclk side
  bus_state_t   bus_state;
  logic         request;
  logic         acknowledge_sync;
  logic         clk_in_reset;
  logic [2:0]   reset_cycles;
  logic         pready_reg;
  logic         access;
  logic         start;
  logic         complete;
  logic         waiting;
  logic         abandon;
  logic         answered;
  logic [9:0]   held_address;
  logic         held_write;
  logic [31:0]  held_data;

  // clk side
  logic         request_sync;
  logic         armed;
  logic         acknowledge;
  logic         execute;
  logic         refuse;
  logic [31:0]  response_data;
  logic         response_error;
  logic [31:0]  read_value;
  logic         address_error;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] event_reg;
  logic [31:0]  counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic         invalidate_pending;

  // Bring the other side's handshake and the clk reset over. The synchronizers keep no
  // reset, so each side sees the other's true state right after its own reset.
  sync_2ff u_acknowledge_sync (
      .clk      (pclk),
      .rst      (1'b0),
      .async_in (acknowledge),
      .sync_out (acknowledge_sync)
  );

  sync_2ff u_reset_sync (
      .clk      (pclk),
      .rst      (1'b0),
      .async_in (rst),
      .sync_out (clk_in_reset)
  );

  sync_2ff u_request_sync (
      .clk      (clk),
      .rst      (1'b0),
      .async_in (request),
      .sync_out (request_sync)
  );

  // Start each access in its setup phase and finish it once
  assign access = apb_psel & ~pready_reg;
  assign start  = access & (bus_state == BUS_IDLE);

  // Give up on an access after the clk domain has been seen in reset for four cycles of it.
  // The reset flag lags its release by up to three cycles, so an access that starts as the
  // reset ends waits for the clk side instead.
  assign waiting   = (bus_state == BUS_WAIT) | (access & apb_penable & (bus_state == BUS_ORPHAN));
  assign answered  = (bus_state == BUS_WAIT) & acknowledge_sync;
  assign abandon   = waiting & ~answered & (reset_cycles == 3'(ABANDON_CYCLES));
  assign complete  = answered | abandon;

  always_ff @(posedge pclk) begin
    if (prst) begin
      bus_state    <= BUS_DRAIN;
      request      <= 1'b0;
      pready_reg   <= 1'b0;
      apb_pslverr  <= 1'b0;
      reset_cycles <= 3'd0;
    end else begin
      pready_reg  <= complete;
      apb_pslverr <= abandon | (answered & response_error);
      if (waiting && clk_in_reset && !complete) begin
        reset_cycles <= reset_cycles + 3'd1;
      end else begin
        reset_cycles <= 3'd0;
      end
      case (bus_state)
        BUS_IDLE: begin
          if (start && !acknowledge_sync) begin
            bus_state <= BUS_WAIT;
            request   <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (acknowledge_sync) begin
            bus_state <= BUS_DRAIN;
            request   <= 1'b0;
          end else if (abandon) begin
            bus_state <= BUS_ORPHAN;
          end
        end
        BUS_ORPHAN: begin
          if (acknowledge_sync) begin
            bus_state <= BUS_DRAIN;
            request   <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // pready leaves its register, which clears at the first pclk edge of a reset, so it
  // changes only at a pclk edge. An access that completes at that edge was answered
  // from u_prdata and apb_pslverr, which hold their values through that cycle.
  assign apb_pready = pready_reg;

  // Hold the request fields for the clk side
  gated_register #(.WIDTH(43)) u_held (
      .clk     (pclk),
      .scan_en (scan_en),
      .enable  (start),
      .d       ({apb_paddr[11:2], apb_pwrite, apb_pwdata}),
      .q       ({held_address, held_write, held_data})
  );

  // Capture the response, which the clk side holds while it acknowledges
  gated_register #(.WIDTH(32)) u_prdata (
      .clk     (pclk),
      .scan_en (scan_en),
      .enable  (bus_state == BUS_WAIT && acknowledge_sync),
      .d       (response_data),
      .q       (apb_prdata)
  );

  // Execute each request once. Refuse one that was already raised when the reset ended.
  assign execute = request_sync & ~acknowledge & armed;
  assign refuse  = request_sync & ~acknowledge & ~armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (execute || refuse) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Decode the word address
  always_comb begin
    address_error = 1'b0;
    read_value    = 32'd0;
    case (held_address)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {31'd0, omm_enable};
      10'h002: read_value = {31'd0, invalidate | invalidate_pending | invalidate_busy};
      10'h003: read_value = {16'd0, 8'd32, 6'd32, 2'(BOX_LANES)};
      default: begin
        if (held_address >= 10'h004 && held_address < 10'(4 + COUNTERS)) begin
          read_value = counter[4'(held_address - 10'h004)];
        end else begin
          address_error = 1'b1;
        end
      end
    endcase
  end

  gated_register #(.WIDTH(33)) u_response (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (execute | refuse),
      .d       ({refuse | address_error, (execute && !held_write && !address_error) ? read_value : 32'd0}),
      .q       ({response_error, response_data})
  );

  // Write CTRL and start invalidations. OMM_INVAL reads as 1 for a cycle after the pulse,
  // until the decoder's busy flag has had time to rise.
  always_ff @(posedge clk) begin
    if (rst) begin
      omm_enable         <= 1'b1;
      invalidate         <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      invalidate         <= execute & held_write & (held_address == 10'h002) & held_data[0];
      invalidate_pending <= invalidate;
      if (execute && held_write && held_address == 10'h001) begin
        omm_enable <= held_data[0];
      end
    end
  end

  // Count events, letting a write in the same cycle win
  assign counter_event = {event_omm_unknown, event_omm_fill, event_ahit_request, event_commit, event_triangle,
                          event_node, event_ray_rejected, event_ray_loaded, event_ahit_drop, event_l1_drop};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_reg <= '0;
    end else begin
      event_reg <= counter_event;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    assign counter_clear[i] = execute & held_write & (held_address == 10'(4 + i));

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | counter_clear[i] | event_reg[i]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear[i]) begin
        value <= 32'd0;
      end else if (value != 32'hFFFFFFFF) begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

endmodule
