# Top level, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en at 1, so that every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Clocks, derates, loads and resets
source constraints/zfb_top.sdc

# Ports on clk, with the chains of the partitions and the top's clk chain, 3.0 ns each way
set core_inputs [get_ports -filter "direction == input" {s_wide_* s_tele_* m_fused_tready m_flow_tready}]
set core_outputs [get_ports {s_wide_tready s_tele_tready axil_phase}]
lappend core_outputs {*}[get_ports -filter "direction == output" {m_fused_* m_flow_*}]
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on axil_clk, with the top's axil_clk chain, 3.0 ns each way
set_input_delay {*}$axil -max 3000 [get_ports -filter "direction == input" {s_axil_* scan_in[11]}]
set_input_delay {*}$axil -min 0 [get_ports -filter "direction == input" {s_axil_* scan_in[11]}]
set_output_delay {*}$axil -max 3000 [get_ports -filter "direction == output" {s_axil_* scan_out[11]}]
set_output_delay {*}$axil -min 0 [get_ports -filter "direction == output" {s_axil_* scan_out[11]}]
