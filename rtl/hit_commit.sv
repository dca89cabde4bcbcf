// Opacity routing, closest-hit commit and any-hit park

module hit_commit
  import salon_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [2:0]   epoch,
    input  logic         omm_enable,

    input  logic         cand_valid,
    input  candidate_t   cand,

    input  logic         div_done,
    input  logic [31:0]  div_t,
    input  logic [31:0]  div_u,
    input  logic [31:0]  div_v,

    input  logic         miss_valid,
    input  test_info_t   miss_info,

    output logic         omm_lookup_valid,
    output omm_desc_t    omm_lookup_desc,
    output logic [31:0]  omm_lookup_u,
    output logic [31:0]  omm_lookup_v,
    input  logic         omm_lookup_done,
    input  logic [1:0]   omm_lookup_state,

    input  logic         commit_slot,
    output logic         rec_write,
    output logic [7:0]   rec_write_ray,
    output logic [127:0] rec_write_data,

    output logic         fwd_valid,
    output logic [7:0]   fwd_ray,
    output logic [31:0]  fwd_t,

    output logic         park_free,
    output logic [4:0]   park_free_index,
    input  logic         park_reserve,

    input  logic [7:0]   release_ray,
    output logic         release_busy,

    output logic         shd_ahit_valid,
    input  logic         shd_ahit_ready,
    output logic [135:0] shd_ahit_data,
    input  logic         shd_ahres_valid,
    output logic         shd_ahres_ready,
    input  logic [12:0]  shd_ahres_data,

    output logic         res_valid,
    output result_t      res,

    output logic         count_commit,
    output logic         count_ahit_request,
    output logic         count_ahit_drop,
    output logic         count_omm_unknown
);

endmodule
