include = "signoff/zfb_top.limits.toml"
design = "designs/zfb_top.json"
patience = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "zfb_tile"

[[macro]]
name = "zfb_blend"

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
