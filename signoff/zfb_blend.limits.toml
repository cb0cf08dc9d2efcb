# Blend partition (zfb_blend), hardened once in zfb_top

kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells
cells = 36000

[limits]
# The partition's share of the 3% static drop per rail; the top has 2.5
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x21 = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline from the synthesized area at 55% starting utilization: 96.39 um square
[[goal]]
figure = "die_area_um2"
max = 9300
