# Top level, implementation flow

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Leave scan_en free, unlike either sign-off mode, so that the flow times the shift paths and repairs their hold

# Clocks, derates, loads and resets
source constraints/zfb_top.sdc

# Pixel streams in
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" {s_wide_* s_tele_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {s_wide_* s_tele_*}]
set_output_delay {*}$core -max 450 [get_ports {s_wide_tready s_tele_tready}]
set_output_delay {*}$core -min 0 [get_ports {s_wide_tready s_tele_tready}]

# Fused luma and flow-and-weight words out
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" {m_fused_* m_flow_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {m_fused_* m_flow_*}]
set_input_delay {*}$core -max 400 [get_ports {m_fused_tready m_flow_tready}]
set_input_delay {*}$core -min 0 [get_ports {m_fused_tready m_flow_tready}]

# Phase of axil_clk
set_output_delay {*}$core -max 450 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

# AXI4-Lite
set_input_delay {*}$axil -max 800 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$axil -max 800 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil -min 0 [get_ports -filter "direction == output" s_axil_*]

# Time only the hold of scan_en and the scan ports here. scan_en is free in the flow but static in use, scan_in
# reaches only scan inputs that scan_en deselects, and scan_out carries nothing that the chip reads outside test,
# so their setup is left to the shift mode.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 [concat [get_ports scan_en] $scan_inputs]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $scan_inputs]
set_output_delay {*}$core -max 450 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$axil -max 800 [get_ports scan_in[11]]
set_input_delay {*}$axil -min 0 [get_ports scan_in[11]]
set_output_delay {*}$axil -max 800 [get_ports scan_out[11]]
set_output_delay {*}$axil -min 0 [get_ports scan_out[11]]
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
