# Search tile, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en at 1, so that every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Ports at the shift budget: the top's 3.0 ns at the block's pins and up to 1.0 ns across the top
set port_budget 4000
source constraints/zfb_tile.sdc
