# Partition abstract for the top level
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(ABSTRACT_DB)
foreach liberty $::env(ABSTRACT_LIBS) {
  read_liberty $liberty
}
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(ABSTRACT_CORNER)
puts "Writing the $corner view of $name from $::env(ABSTRACT_DB)"

# Read the constraints without their driving cells
# write_timing_model counts the clock port's driving cell into every arc, which would hide
# about 25 ps of hold at the top, so set_driving_cell does nothing while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {
  puts "Skipped a set_driving_cell"
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Propagate the clock once the partition has its tree. This comes before the wires are estimated, because the
# estimate leaves out the nets of an ideal clock, and a view without the clock wires gives arcs that leave out the
# tree's wire delay, for which the top then inserts hold buffers that the routed partition does not need.
set stage [file tail $::env(ABSTRACT_DB)]
if { [regexp {^[4-6]_} $stage] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Read the extracted parasitics, or estimate the wires from the placement with the flow's layer settings
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != "" } {
  read_spef $::env(ABSTRACT_SPEF)
  puts "Parasitics from $::env(ABSTRACT_SPEF)"
} else {
  source [file join [file dirname [info script]] parasitics.tcl]
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}

# Write the timing view of this corner
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(ABSTRACT_DIR)/${name}_$corner.lib
puts "Wrote $::env(ABSTRACT_DIR)/${name}_$corner.lib"

# Write the LEF once, from the slow session
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
  puts "Wrote $::env(ABSTRACT_DIR)/$name.lef"
}
