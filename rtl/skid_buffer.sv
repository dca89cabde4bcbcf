// Two-entry skid buffer

module skid_buffer #(
    parameter int WIDTH = 64,
    // Give in_ready_port, or out_valid_port, a register of its own for a block port
    parameter bit PORT_IN = 1'b0,
    parameter bit PORT_OUT = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             rst_port,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    output logic             in_ready_port,
    input  logic [WIDTH-1:0] in_data,

    input  logic             hold,

    output logic             out_valid,
    output logic             out_valid_port,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic             ready_reg;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  logic             push;
  logic             pop;
  logic             main_load;
  logic             spare_load;
  logic             main_valid_next;
  logic             spare_valid_next;
  logic             ready_next;
  logic [WIDTH-1:0] main_data_next;

  // Both sides of the buffer reset on the same edge as the logic around it, so the
  // handshakes need no gate. A block port takes its own copy below.
  assign in_ready  = ready_reg;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign push = in_valid & ready_reg;
  assign pop  = main_valid & out_ready;

  // Refill the output entry from the spare entry first
  always_comb begin
    main_valid_next  = main_valid;
    spare_valid_next = spare_valid;
    main_load        = 1'b0;
    spare_load       = 1'b0;
    main_data_next   = in_data;
    if (!main_valid || pop) begin
      if (spare_valid) begin
        main_load        = 1'b1;
        main_data_next   = spare_data;
        main_valid_next  = 1'b1;
        spare_valid_next = push;
        spare_load       = push;
      end else begin
        main_load       = push;
        main_valid_next = push;
      end
    end else if (push) begin
      spare_load       = 1'b1;
      spare_valid_next = 1'b1;
    end
  end

  assign ready_next = ~spare_valid_next & ~hold;

  // Track valid entries and the registered ready. The registers are kept, so that
  // synthesis does not merge ready_reg with the port's copy below.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_reg   <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_reg   <= ready_next;
    end
  end

  // A port's ready leaves a copy of ready_reg that drives nothing else, so it can sit
  // by its pin. It also clears from rst_port, the synchronizer's reset, at the first
  // edge of a reset, one edge before the logic behind it, so the port accepts
  // nothing while the reset is asserted and changes only at a clock edge.
  if (PORT_IN) begin : g_port_in
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || rst_port) begin
        in_ready_port <= 1'b0;
      end else begin
        in_ready_port <= ready_next;
      end
    end
  end else begin : g_no_port_in
    assign in_ready_port = 1'b0;
  end

  // A port's valid leaves a copy of main_valid that drives nothing else. It also
  // clears from rst_port, the synchronizer's reset, at the first edge of a reset,
  // one edge before the logic behind it, so the port offers nothing while the
  // reset is asserted.
  if (PORT_OUT) begin : g_port_out
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || rst_port) begin
        out_valid_port <= 1'b0;
      end else begin
        out_valid_port <= main_valid_next;
      end
    end
  end else begin : g_no_port_out
    assign out_valid_port = 1'b0;
  end

  // Store entry data
  gated_register #(.WIDTH(WIDTH)) u_main (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (main_load),
      .d       (main_data_next),
      .q       (main_data)
  );

  gated_register #(.WIDTH(WIDTH)) u_spare (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (spare_load),
      .d       (in_data),
      .q       (spare_data)
  );

endmodule
