# Global route judgement

source [file join [file dirname [info script]] clock_latency.tcl]

# Report the arrivals and the slack after the global route's repair, on its parasitics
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
