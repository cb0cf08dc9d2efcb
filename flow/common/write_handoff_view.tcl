# Hand-off views of one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(VIEW_DB)
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(VIEW_CORNER)
puts "handoff: the $corner view of $name from $::env(VIEW_DB) and $::env(VIEW_SDC)"

# Read the sign-off SDC without its driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the SDC's set_driving_cell is
# skipped here and the integrator's own clock driver takes its place.
set skipped 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {
  incr ::skipped
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
puts "handoff: $skipped set_driving_cell skipped"

# Propagate the built tree and read sign-off's extraction of this corner
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(VIEW_SPEF)
puts "handoff: parasitics from $::env(VIEW_SPEF)"

# Write the timing view
file mkdir $::env(VIEW_DIR)
set liberty $::env(VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $liberty
puts "handoff: wrote $liberty"

# Write the abstract once, from the slow session
if { $corner != "ss" } {
  exit
}
set lef $::env(VIEW_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# Cut the obstructions back to the L
# The bloated abstract blocks each layer's bounding box, which takes in the notch that the SoC keeps for the
# noise-reduction block. The notch is the hard placement blockage at the die's northeast corner.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
if { $notch != "" } {
  lassign $notch notch_x notch_y
  set file [open $lef]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set kept {}
  set obstruction 0
  set cut 0
  foreach line $lines {
    set word [string trim $line]
    if { $word == "OBS" } {
      set obstruction 1
    } elseif { $word == "END" } {
      set obstruction 0
    }
    if { $obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] \
           && $x2 > $notch_x && $y2 > $notch_y } {
      if { $y1 < $notch_y } {
        lappend kept "${indent}RECT  $x1 $y1 $x2 $notch_y ;"
      }
      if { $x1 < $notch_x } {
        lappend kept "${indent}RECT  $x1 [expr {max($y1, $notch_y)}] $notch_x $y2 ;"
      }
      incr cut
      continue
    }
    lappend kept $line
  }
  set file [open $lef w]
  puts $file [join $kept "\n"]
  close $file
  puts "handoff: $cut obstructions cut back to the west and south of the notch at ($notch_x, $notch_y) um"
}
puts "handoff: wrote $lef"
