# Zoom fusion block top level (zfb_top)

kind = "block"
kit = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# The top's share of the 3% static drop per rail; each partition has 0.5
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, divided by two from clk
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Pixel streams: 400 ps in, ready out at the output budget
[[timing.port]]
name = "s_wide_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_tele_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Fused luma and flow-and-weight word: 450 ps out, ready in at the input budget
[[timing.port]]
name = "m_fused_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_flow_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Phase of axil_clk, registered on clk
[[timing.port]]
name = "axil_phase"
modes = ["func"]
output_ns = [0.0, 0.450]

# AXI4-Lite on axil_clk: 800 ps each way
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate: SAD_LANES / 20 pixels per cycle, 2.0 at 40 lanes
[[goal]]
figure = "bench_fused_px_per_kcycle"
min = 2000

# Bounding box of the L: three tiles and two 10 um channels wide, two tiles and the spine high, 493.074 x 339.12 um
[[goal]]
figure = "die_area_um2"
max = 167220
