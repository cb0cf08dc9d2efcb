# Hold of the divided clock's paths, at the fast corner alone

# With both corners loaded, axil_clk takes one corner's latency for its early paths and the other's for its late
# ones, so the tree stage leaves its hold out (cts_finish.tcl). The divider now sits in the common window, and the
# axil_clk registers come about 100 ps after the clk registers at FF: the crossings into them (read data, commit
# flags, the AXI4-Lite reset synchronizer's removal) need that much delay, which this session gives with the fast
# corner alone loaded, as sign-off times it. Paths within clk keep the two-corner repair, which weighed their setup.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
estimate_parasitics -placement

# Leave clk's own paths out
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
puts [format "axil_hold: at %s before repair, hold WNS %.1f ps TNS %.1f ps, setup WNS %.1f ps" $::env(CORNERS) \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Repair with the flow's hold margin and its dont-use list. Without the list this session took HB4xp67 (54.6 ps at
# FF, 134.5 ps at SS) for a port-to-port AXI4-Lite path that needed about 20 ps at FF, and the path then missed setup
# at SS (run 024).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "axil_hold: at %s after repair, hold WNS %.1f ps TNS %.1f ps, setup WNS %.1f ps" $::env(CORNERS) \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 3 -format end -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
puts "axil_hold: written"
