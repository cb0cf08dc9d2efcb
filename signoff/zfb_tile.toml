include = "signoff/zfb_tile.limits.toml"
design = "designs/zfb_tile.json"
patience = 2

[files]
synth = "build/flow/zfb_tile/results/asap7/zfb_tile/base/1_2_yosys.v"
odb = "build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.odb"
gds = "build/flow/zfb_tile/results/asap7/zfb_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zfb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfb_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The blend's flow row stores, which the top's bench instantiates around the tile
[[macro]]
name = "fakeram7_64x21"

# The row caches follow the frame by counting beats and lines (rtl/zfb_tile_row_cache.sv); the start-of-frame flag
# reaches them only for a simulation assertion that the count agrees with it, so synthesis keeps no logic on it
[[allow]]
what = "unread_input"
names = ["tele_tuser", "wide_tuser"]
reason = "the row caches count beats and lines; the start-of-frame flag is read only by a simulation assertion"

# Partition budgets from the split of the period between levels: 300 ps in the source, 300 ps of top route,
# 300 ps in the sink and 100 ps for skew between levels, so 700 ps outside the partition each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# Scan shift: the top's 3.0 ns at its own ports plus up to 1.0 ns across the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to scan flops and stitches the chains after synthesis"
