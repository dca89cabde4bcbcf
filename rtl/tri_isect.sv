// Watertight triangle intersector

module tri_isect
  import salon_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        tri_valid,
    output logic        tri_ready,
    input  tri_job_t    tri_job,

    input  logic        fwd_valid,
    input  logic [7:0]  fwd_ray,
    input  logic [31:0] fwd_t,

    output logic        cand_valid,
    output candidate_t  cand,

    output logic        miss_valid,
    output test_info_t  miss_info
);

endmodule
