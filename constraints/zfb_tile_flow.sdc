# Search tile, implementation flow

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Leave scan_en free, unlike either sign-off mode, so that the flow times the shift paths and repairs their hold

# Ports at the functional budget
set port_budget 700
source constraints/zfb_tile.sdc
