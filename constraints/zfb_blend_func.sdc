# Blend partition, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Hold scan_en at 0, as the chip does outside test, so that every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Ports at the functional budget
set port_budget 700
source constraints/zfb_blend.sdc
