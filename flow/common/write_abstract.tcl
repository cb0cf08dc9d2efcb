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

# The outline of the cells that draw each implant layer, from their masters' obstructions on it
proc implant_outlines {block} {
  set outlines {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "IMPLANT"} continue
      set name [$layer getName]
      if {[dict exists $outlines $name]} {
        lassign [dict get $outlines $name] x1 y1 x2 y2
        dict set outlines $name [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      } else {
        dict set outlines $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $outlines
}

# Write the LEF once, from the slow session
# write_abstract_lef -bloat_occupied_layers gives every layer one obstruction over the bounding box of all the
# block's shapes, its routed wires to the pins included. On the implant layers, which only the cells draw, that box
# reached 0.6 um past the cells of the blend partition, whose signal wires run outside its core to its pins, and
# sign-off's macro check failed on it (run 021: the threshold implants to x = 95.927 um in the LEF, the GDS's to
# less). Each implant layer's obstruction is therefore the outline of the cells that draw it, as in the GDS, and an
# implant layer that no cell draws gets none.
if { $corner == "ss" } {
  set lef_file $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set outlines [implant_outlines $block]
  set units [$block getDbUnitsPerMicron]
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set layer ""
  set implants 0
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "IMPLANT"} {
        if {[dict exists $outlines $layer]} {
          lappend kept $line
          lassign [dict get $outlines $layer] x1 y1 x2 y2
          lappend kept [format "     RECT  %g %g %g %g ;" [expr {double($x1) / $units}] \
            [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
          incr implants
        }
        set layer "implant"
        continue
      }
      set layer ""
    } elseif {$layer eq "implant"} {
      if {![regexp {^\s*RECT } $line]} {
        set layer ""
        lappend kept $line
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Wrote $lef_file, with $implants implant obstructions at the outlines of the cells that draw them"
}
