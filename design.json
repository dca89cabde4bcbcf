{
  "top": "salon_itu",
  "files": [
    "rtl/salon_pkg.sv",
    "rtl/anyhit_park.sv",
    "rtl/apb_regs.sv",
    "rtl/box_align.sv",
    "rtl/box_delay.sv",
    "rtl/box_lane.sv",
    "rtl/box_leading_zeros.sv",
    "rtl/box_node.sv",
    "rtl/box_setup.sv",
    "rtl/box_shift.sv",
    "rtl/box_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_if.sv",
    "rtl/dispatch.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_add_align.sv",
    "rtl/fp32_align.sv",
    "rtl/fp32_booth_array.sv",
    "rtl/fp32_booth_encode.sv",
    "rtl/fp32_compare.sv",
    "rtl/fp32_edge.sv",
    "rtl/fp32_edge_align.sv",
    "rtl/fp32_edge_products.sv",
    "rtl/fp32_leading_zeros.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_mul_carry.sv",
    "rtl/fp32_mul_finish.sv",
    "rtl/fp32_mul_fraction.sv",
    "rtl/fp32_mul_operands.sv",
    "rtl/fp32_mul_round.sv",
    "rtl/fp32_mul_tree.sv",
    "rtl/fp32_normalize.sv",
    "rtl/fp32_pack.sv",
    "rtl/fp32_product_fraction.sv",
    "rtl/fp32_product_normalize.sv",
    "rtl/fp32_product_pack.sv",
    "rtl/fp32_product_round.sv",
    "rtl/fp32_product_special.sv",
    "rtl/fp32_recip.sv",
    "rtl/fp32_recip_compare.sv",
    "rtl/fp32_recip_step.sv",
    "rtl/fp32_round.sv",
    "rtl/fp32_sum.sv",
    "rtl/fp32_unpack.sv",
    "rtl/fp_divider.sv",
    "rtl/gated_register.sv",
    "rtl/hit_commit.sv",
    "rtl/omm_decode.sv",
    "rtl/omm_expand.sv",
    "rtl/omm_index.sv",
    "rtl/omm_position.sv",
    "rtl/omm_to_fixed.sv",
    "rtl/ray_loader.sv",
    "rtl/ray_state.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/salon_itu.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/tri_edge.sv",
    "rtl/tri_hold.sv",
    "rtl/tri_isect.sv",
    "rtl/tri_mux.sv",
    "rtl/tri_ring_select.sv",
    "rtl/tri_select.sv",
    "rtl/tri_shear.sv",
    "rtl/tri_translate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salon_itu_tb",
    "files": [
      "tb/l1_model.sv",
      "tb/salon_itu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=box",
      "+test=triangle",
      "+test=anyhit",
      "+test=park",
      "+test=micromap",
      "+test=burst",
      "+test=backpressure +pclk_ns=13.7",
      "+test=reset_edge",
      "+test=reset_apb",
      "+test=rays",
      "+test=workload",
      "+test=short_rays"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/salon_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Acceleration of FPGA-Based Ray Tracer",
      "FPGA Hardware Acceleration for Visualization with Use of the Ray Tracing Algorithm",
      "Real-Time Ray Tracing Chip Architecture"
    ]
  }
}