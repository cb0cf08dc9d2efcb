include = "signoff/zfb_top.limits.toml"
design = "designs/zfb_top.json"
patience = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"
