# Placed timing of the top level at SS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(TIMING_DB)
foreach liberty $::env(TIMING_LIBS) {
  read_liberty $liberty
}
read_sdc $::env(TIMING_SDC)

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count the top's own cells, partitions, taps and end caps aside
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "Placed cells of the top: %d, %.1f um2" $cells $area]

# Report setup and hold at this corner
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
