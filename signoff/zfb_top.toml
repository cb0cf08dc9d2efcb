# The bumps' feed points as power sources (written by make top-bumps from the floorplan)
include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.bumps.toml"]
design = "designs/zfb_top.json"
patience = 4

# The top's final layout, from flow/top.mk (top-route, top-final, top-eco); its synthesized netlist holds the
# partitions as black boxes
[files]
synth = "build/flow/zfb_top/results/asap7/zfb_top/base/1_2_yosys.v"
odb = "build/flow/zfb_top/results/asap7/zfb_top/eco/6_final.odb"
gds = "build/flow/zfb_top/results/asap7/zfb_top/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# The hardened partitions: the abstract LEF and one Liberty view a corner, each written in a session of its own from
# the ECO'd final database and its extracted parasitics (flow/top.mk), and the partition's GDS
[[macro]]
name = "zfb_tile"
lef = "build/flow/zfb_top/views/zfb_tile.lef"
gds = "build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.gds"
lib = { slow = "build/flow/zfb_top/views/zfb_tile_ss.lib", typical = "build/flow/zfb_top/views/zfb_tile_tt.lib", fast = "build/flow/zfb_top/views/zfb_tile_ff.lib" }

[[macro]]
name = "zfb_blend"
lef = "build/flow/zfb_top/views/zfb_blend.lef"
gds = "build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.gds"
lib = { slow = "build/flow/zfb_top/views/zfb_blend_ss.lib", typical = "build/flow/zfb_top/views/zfb_blend_tt.lib", fast = "build/flow/zfb_top/views/zfb_blend_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/zfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to scan flops and stitches the chains after synthesis"
