# Top-level constraints common to every mode

# AXI4-Lite clock, divided by two from clk. It is defined on the buffer behind the divider's register, because the
# tree builder stops on a generated clock at a register's own output.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_pins -hierarchical *u_clock_buffer/Y]

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axil_clk}]

# Derates, drivers and loads
source constraints/zfb_environment.sdc

# Count every port delay from the mean clock arrival at the registers of its clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# Bound the asynchronous resets to one core cycle and drop their hold check. Both assert at once, and
# zfb_reset_sync releases them on clk, so the bound only keeps the assertion within a cycle of every synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n axil_aresetn}]
