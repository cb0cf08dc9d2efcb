# Clock and slack report at one corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] clock_latency.tcl]
set corner $::env(REPORT_CORNER)

# Load one corner's libraries, the database and the constraints with the tree built
foreach liberty $::env(REPORT_LIBS) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from the placement
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted from $::env(REPORT_SPEF)"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "report: $::env(REPORT_DB) at $corner, parasitics $parasitics"

# Report the clock arrivals, the skew at the port registers and the worst clock pin slew
report_clock_arrivals [list ""] $::env(CLOCK_LATENCY_TARGET) $::env(REPORT_FILE) [list $corner]
set out [open $::env(REPORT_FILE) a]
puts $out "corner: $corner, parasitics $parasitics"
set lines [list [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
  [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]]
foreach line $lines {
  puts "report: $line"
  puts $out $line
}
close $out
puts "report: written to $::env(REPORT_FILE)"
