// Micromap decoder and cache

module omm_decode
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,

    input  logic         prefetch_valid,
    input  omm_desc_t    prefetch_desc,

    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [39:0]  fill_req_address,

    input  logic         fill_valid,
    input  logic [511:0] fill_data,

    input  logic         lookup_valid,
    input  omm_desc_t    lookup_desc,
    input  logic [31:0]  lookup_u,
    input  logic [31:0]  lookup_v,
    output logic         lookup_done,
    output logic [1:0]   lookup_state,

    input  logic         invalidate,
    output logic         invalidate_busy,

    output logic         count_fill
);

endmodule
