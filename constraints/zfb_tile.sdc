# Search tile constraints common to every mode

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates, drivers and loads
source constraints/zfb_environment.sdc

# Derate the row-cache macros by 10% each way, because their Liberty has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Count every port delay from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input comes from a register of the top or of another partition. Such a register clocks at most 40 ps before
# this partition's mean arrival: the port registers of every level lie within 15 ps of the common target, and the
# H-tree's taps within 25 ps of each other at FF (the clock-tree check holds the built tree to that; the
# specification's 20 ps applies at SS). Its clock-to-output at FF is at least 20 ps (23 ps for the fastest SDFH), so
# an input changes no earlier than 20 ps before the mean arrival. The input stage here repairs that hold, and an
# output holds only until the mean arrival.
set input_hold -20
set output_hold 0

# Stripe streams from the splitter, and their readies
set_input_delay {*}$outside -max $port_budget [get_ports -filter "direction == input" {tele_* wide_*}]
set_input_delay {*}$outside -min $input_hold [get_ports -filter "direction == input" {tele_* wide_*}]
set_output_delay {*}$outside -max $port_budget [get_ports {tele_tready wide_tready}]
set_output_delay {*}$outside -min $output_hold [get_ports {tele_tready wide_tready}]

# Raw flow to the blend partition
set_output_delay {*}$outside -max $port_budget [get_ports flow_*]
set_output_delay {*}$outside -min $output_hold [get_ports flow_*]

# Regularized flow from the blend partition
set_input_delay {*}$outside -max $port_budget [get_ports rflow_*]
set_input_delay {*}$outside -min $input_hold [get_ports rflow_*]

# Warped pixel pairs to the blend partition, and their ready
set_output_delay {*}$outside -max $port_budget [get_ports -filter "direction == output" warp_*]
set_output_delay {*}$outside -min $output_hold [get_ports -filter "direction == output" warp_*]
set_input_delay {*}$outside -max $port_budget [get_ports warp_tready]
set_input_delay {*}$outside -min $input_hold [get_ports warp_tready]

# Settings and status
set_input_delay {*}$outside -max $port_budget [get_ports cfg_*]
set_input_delay {*}$outside -min $input_hold [get_ports cfg_*]
set_output_delay {*}$outside -max $port_budget [get_ports stat_*]
set_output_delay {*}$outside -min $output_hold [get_ports stat_*]

# Synchronized core reset, registered again inside
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min $output_hold [get_ports scan_out*]
