{
  "top": "zfb_blend",
  "files": [
    "rtl/zfb_blend*.sv",
    "rtl/zfb_sram_64x21.sv",
    "rtl/zfb_clock_gate.sv",
    "rtl/zfb_skid_buffer.sv",
    "rtl/zfb_frame_settings.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zfb_tb",
    "files": [
      "rtl/zfb_top*.sv",
      "rtl/zfb_axil*.sv",
      "rtl/zfb_clock_divider.sv",
      "rtl/zfb_output_stage*.sv",
      "rtl/zfb_repeater*.sv",
      "rtl/zfb_reset_sync.sv",
      "rtl/zfb_splitter*.sv",
      "rtl/zfb_tile*.sv",
      "rtl/zfb_sram_256x128.sv",
      "tb/zfb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_blend",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=two_frames",
      "+test=seams",
      "+test=flat_clip",
      "+test=range_edges",
      "+test=occlusion",
      "+test=axil_regs",
      "+test=pairing",
      "+test=frame_settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zfb_model.py",
  "macros": [
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zfb_blend/config.mk",
    "sdc": [
      "constraints/zfb_blend_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Analysis of 3D IC-Based Low Power Stereo Matching Processors"
    ]
  }
}
