// 256x128 single-port SRAM wrapper

module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

  // Hold the macro idle during scan shift, so shifted data never reaches it.
  fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce & ~scan_en),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
  );

endmodule
