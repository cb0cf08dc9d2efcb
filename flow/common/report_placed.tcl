# Placed partition report: timing at SS and FF, cells and thresholds

set results $::env(RESULTS_DIR)
set report_file $::env(REPORTS_DIR)/placed_report.txt
set sdc $::env(REPORT_SDC)

# Load both corners, the placed database and a sign-off mode's constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $results/3_place.odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "report: $results/3_place.odb with $sdc"

set out [open $report_file w]
proc say {out text} {
  puts $text
  puts $out $text
}

# Cells by kind and threshold voltage
set block [ord::get_db_block]
set cells 0
set macros 0
set flops 0
set buffers 0
array set threshold {L 0 R 0 SL 0}
set cell_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    incr macros
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    incr threshold($flavor)
  }
  if {[$master isSequential] && ![string match ICG* $name]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
say $out [format "cells %d (flops %d, buffers %d), macros %d" $cells $flops $buffers $macros]
say $out [format "thresholds: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" \
  $threshold(L) $threshold(R) $threshold(SL) [expr {100.0 * $threshold(SL) / $cells}]]
say $out [format "core %.2f x %.2f um, utilization %.1f%%" \
  [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] [expr {100 * $cell_area / $core_area}]]

# Setup at SS and hold at both corners
say $out [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
foreach corner {slow fast} label {SS FF} {
  say $out [format "hold at %s: WNS %.1f ps, TNS %.1f ps (before the tree and hold repair)" $label \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Worst setup paths at SS, one for each endpoint, over all paths and between registers alone
proc report_paths {out title paths} {
  say $out "\n$title"
  say $out [format "%9s  %-60s  %s" "slack/ps" startpoint endpoint]
  foreach path $paths {
    say $out [format "%9.1f  %-60s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_paths $out "worst setup paths at SS:" \
  [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
report_paths $out "worst setup paths at SS between registers and macros:" \
  [find_timing_paths -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $out
puts "report: written to $report_file"
