// Two-entry skid buffer

module skid_buffer #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    input  logic             hold,

    output logic             out_valid,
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
  logic [WIDTH-1:0] main_data_next;

  // Gate the handshakes with the reset, which asserts between edges.
  assign in_ready  = ready_reg & ~rst;
  assign out_valid = main_valid & ~rst;
  assign out_data  = main_data;

  assign push = in_valid & in_ready;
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

  // Track valid entries and the registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_reg   <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_reg   <= ~spare_valid_next & ~hold;
    end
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
