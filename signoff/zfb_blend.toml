include = "signoff/zfb_blend.limits.toml"
design = "designs/zfb_blend.json"
patience = 2

[files]
synth = "build/flow/zfb_blend/results/asap7/zfb_blend/base/1_2_yosys.v"
odb = "build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.odb"
gds = "build/flow/zfb_blend/results/asap7/zfb_blend/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zfb_blend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfb_blend_shift.sdc"]

[[macro]]
name = "fakeram7_64x21"

# The tiles' row stores, which the top's bench instantiates around the blend
[[macro]]
name = "fakeram_256x128"

# Bits 31:29 of the flow-and-weight word are 0 by the specification (section "Outputs", the word's field table)
[[allow]]
what = "constant_output"
names = ["fw_tdata[29]", "fw_tdata[30]", "fw_tdata[31]"]
reason = "bits 31:29 of the flow-and-weight word are reserved and 0 in the specification"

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
