# Global route judgement

source [file join [file dirname [info script]] clock_latency.tcl]

# Tune the root padding again on the global route's parasitics, which put the registers about 10 ps later than the
# placement's estimate did. Every register moves alike, so no path's slack changes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set target $::env(CLOCK_LATENCY_TARGET)
set slow [lindex $::env(CORNERS) 0]
set port_pins [port_register_clock_pins]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set step 20.7
estimate_parasitics -global_routing
set mean [lindex [arrival_summary [clock_arrivals $port_pins $slow]] 0]
puts [format "route: port registers' mean arrival at %s is %.1f ps on the global route, target %s ps" $slow $mean \
  $target]
global_route -start_incremental
set padding {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[string match clkbuf_root_* [[$iterm getInst] getName]]} {
    lappend padding [$iterm getInst]
  }
}
while {$mean - $target > $step / 2 && [llength $padding]} {
  set buffer [lindex $padding 0]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect [$clock_port getNet]
    }
  }
  puts "route: took the root buffer [$buffer getName] out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set padding {}
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match clkbuf_root_* [[$iterm getInst] getName]]} {
      lappend padding [$iterm getInst]
    }
  }
  set mean [expr {$mean - $step}]
}
set added 0
while {$target - $mean > $step / 2} {
  set box [$clock_port getBBox]
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [[$clock_port getNet] getName] \
    -location [list [expr {[$box xCenter] / double($units)}] [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]] \
    -buffer_name clkbuf_root_grt_$added -net_name clk_root_grt_$added
  puts "route: added the root buffer clkbuf_root_grt_$added"
  incr added
  set mean [expr {$mean + $step}]
}
if {$added} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_root.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Report the arrivals and the slack on the global route's parasitics
estimate_parasitics -global_routing
report_clock_arrivals $::env(CORNERS) $::env(CLOCK_LATENCY_TARGET) $::env(REPORTS_DIR)/5_1_clock_arrivals.txt
set slow [lindex $::env(CORNERS) 0]
set misses {}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "route: global route at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
  if {$corner eq $slow && $setup < -$::env(GRT_SETUP_LIMIT)} {
    lappend misses [format "setup at %s is %.1f ps" $corner $setup]
  }
  if {$hold < -$::env(GRT_HOLD_LIMIT)} {
    lappend misses [format "hold at %s is %.1f ps" $corner $hold]
  }
}

# Stop before detailed routing when timing is not near closure, keeping the database for a look
if {[llength $misses]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  utl::error FLW 951 "route: [join $misses {, }], beyond the limits for detailed routing"
}
puts "route: global route is free of overflow and near closure, so detailed routing may start"
