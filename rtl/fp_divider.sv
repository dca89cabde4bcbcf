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

endmodule
