# Derates, drivers and loads

# Derate every cell and net by 5% each way for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input, clk included, from a BUFx2
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load every port with 5 fF
set_load 5 [all_outputs]
set_load 5 [all_inputs]
