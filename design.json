{
  "top": "salon_itu",
  "files": [
    "rtl/salon_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/fp32_mul.sv",
    "rtl/tri_isect.sv",
    "rtl/fp_divider.sv",
    "rtl/box_lane.sv",
    "rtl/box_node.sv",
    "rtl/anyhit_park.sv",
    "rtl/hit_commit.sv",
    "rtl/omm_decode.sv",
    "rtl/skid_buffer.sv",
    "rtl/cmd_if.sv",
    "rtl/dispatch.sv",
    "rtl/ray_state.sv",
    "rtl/ray_loader.sv",
    "rtl/result_queue.sv",
    "rtl/apb_regs.sv",
    "rtl/salon_itu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "salon_itu_tb",
    "files": ["tb/salon_itu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/salon_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "An Acceleration of FPGA-Based Ray Tracer",
    "FPGA Hardware Acceleration for Visualization with Use of the Ray Tracing Algorithm",
    "Real-Time Ray Tracing Chip Architecture"
  ]}
}
