# Blend partition, implementation flow

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Ports at the functional budget
set port_budget 700
source constraints/zfb_blend.sdc

# Leave scan_en free, unlike either sign-off mode, so that the flow times the shift paths and repairs their hold.
# scan_en and scan_in change only in shift, ten core periods apart, so their paths get that period for setup.
# Counted from the mean arrival, a one-cycle check would fail every clock gate's SE by the gate's early clock, and
# would squeeze the first scan flop's hold buffers into the functional input budget.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in*}]
