# Timing ECO on a routed partition
#
# Reads the base variant's routed database and its extracted parasitics, mends slew with ECO_SLEW_MARGIN percent to
# spare, repairs setup at SS and hold at both corners against the flow's constraints, legalizes only the new and
# resized cells, reroutes the nets whose pins changed or moved, fills the rows again and writes the ECO variant's
# 5_route.odb, from which the flow's finishing steps write the final database and the GDS. A base that meets its
# constraints is written unchanged. Each step prints the slack at every corner under "eco:", and the script stops
# with an error when the router leaves unrouted nets or violations.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_latency.tcl]
# ECO_BASE is the base variant's results folder relative to this variant's, as load_design reads under RESULTS_DIR
set base $::env(ECO_BASE)
load_design $base/5_route.odb $base/5_route.sdc
set base [file join $::env(RESULTS_DIR) $base]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)

# Constraints with the tree built, and the base's extracted parasitics at every corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc slack_line {label} {
  set fields {}
  foreach corner $::corners {
    lappend fields [format "%s setup %.1f/%.1f hold %.1f/%.1f" $corner [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  puts "eco: $label: [join $fields {, }] (WNS/TNS ps)"
}
slack_line "routed base"

# Leave the hold of the clocks named in ECO_HOLD_EXCLUDE_CLOCKS out of this session's repair. A generated clock takes
# the slow corner's latency up to its generator at the fast corner too when both corners are loaded, so its hold
# reads false misses here; sign-off times it one corner at a time. The exclusion lives in this session only.
if {[info exists ::env(ECO_HOLD_EXCLUDE_CLOCKS)] && $::env(ECO_HOLD_EXCLUDE_CLOCKS) ne ""} {
  foreach clock $::env(ECO_HOLD_EXCLUDE_CLOCKS) {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
    puts "eco: hold of $clock left out of this session's repair"
  }
  slack_line "routed base, with those clocks' hold left out"
}

# Repair only a base that misses: with setup and hold met at every corner and no slew or capacitance violation, the
# base's routing stands, and no detailed route (a full pass of the router on this database) is spent on margins
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: $slews slew and $caps capacitance violations in the routed base"
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $slews == 0 && $caps == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
  puts "eco: the routed base meets its constraints, so it stands unchanged"
  puts "eco: written $::env(RESULTS_DIR)/5_route.odb"
  exit
}

# Remember every cell's master and place, so that the nets of new, resized and moved cells can be found afterwards
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics: slew and capacitance first, then setup, then hold with the flow's margin,
# never at the cost of setup
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
slack_line "after design repair"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
slack_line "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
slack_line "after hold repair"

# Legalize with every untouched cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $was $name]} continue
  if {[lindex [dict get $was $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the nets with a new, resized or moved cell on them
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [dict get $was $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: $changed cells new, resized or moved, on [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$changed == 0} {
  # Nothing to route: the base's routing stands, and only the fill goes back
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
  puts "eco: nothing changed, so the base's routing stands"
  puts "eco: written $::env(RESULTS_DIR)/5_route.odb"
  exit
}

# Take the wires off every signal and clock net and route them all again from the global route's guides, on the
# layers that the floorplan stored. With only the touched nets open, the router's first pass still swept the whole
# partition, as long as a first route, and stopped ten minutes into its third pass with DRT-1231 (no access point)
# on a scan pin of a net that had kept its wires (run 012). Then fill the rows again.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires taken off $destroyed nets, to be routed again from their guides"
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the ECO's detailed route"
}
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after the ECO"
if {$violations > 0} {
  error "eco: the ECO's detailed route left $violations violations"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Estimated timing of the result, from the new routes' global estimate; the final report extracts it again
estimate_parasitics -global_routing
slack_line "after the ECO, estimated on the global route"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: written $::env(RESULTS_DIR)/5_route.odb"
