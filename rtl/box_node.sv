// Node setup and box lanes

module box_node
  import salon_pkg::*;
#(
    parameter int BOX_LANES = 1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        node_valid,
    output logic        node_ready,
    input  node_job_t   node_job,

    output logic        res_valid,
    output test_info_t  res_info,
    output logic [3:0]  res_mask,
    output logic [7:0]  res_order
);

endmodule
