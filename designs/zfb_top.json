{
  "top": "zfb_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "zfb_tb",
    "files": ["tb/zfb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=core_reset", "+test=axil_reset",
                 "+test=two_frames", "+test=seams", "+test=flat_clip", "+test=range_edges",
                 "+test=occlusion", "+test=axil_regs", "+test=pairing", "+test=frame_settings"]
  },
  "spec": "doc/specification.rst",
  "model": "model/zfb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x21", "zfb_tile", "zfb_blend"],
  "platform": "asap7",
  "flow": {"config": "flow/zfb_top/config.mk", "sdc": ["constraints/zfb_top_func.sdc"]},
  "goal": {"figure": "bench_fused_px_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design and Analysis of 3D IC-Based Low Power Stereo Matching Processors"]}
}
