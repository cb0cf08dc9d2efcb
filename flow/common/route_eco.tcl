# Routed ECO on a level's final database, for misses that threshold swaps cannot mend
#
# Reads the base variant's final database and its extracted parasitics at every corner and makes five kinds of
# edit, each only where the base misses, and passes a base that misses nothing on unchanged:
#   1. A clock tree net whose pins break their slew limit loses the tree builder's dummy loads (the clkload*
#      inverters, whose outputs drive nothing), which only add capacitance to the net. The net keeps its wire, less
#      the branch that led to the removed pin (trim_wire.tcl), so that it is not routed again.
#   2. A register clock pin whose slew exceeds ECO_CLOCK_PIN_SLEW (ps, at the slow corner) is moved to the nearest
#      leaf buffer of the same tree, when that buffer stands at most half as far from it as its own.
#   3. With ECO_SLEW_BUFFER set (a cell), a pin over its slew limit on a net driven by a partition or a macro gets
#      that buffer halfway along the net.
#   4. With ECO_HOLD_MARGIN set (ps), hold is repaired to that margin by buffers (repair_timing -hold), never at
#      the cost of setup.
#   5. With ECO_INPUT_SETUP_MARGIN set (ps), an input path under that setup margin at the slow corner loses input
#      hold cells while the hold through them at the fast corner keeps ECO_INPUT_HOLD_KEEP (ps).
# After edits of the second to fifth kind, new cells are legalized with every other cell locked, the wires of every
# net whose pins changed are taken off, the global route is updated incrementally and the detailed router runs again.
# Its passes cover the whole level and take as long as a first route (run 020: the tile's first pass 33 minutes,
# against 32 in its first route, with the same total wire length within 2 um), so such an ECO costs a detailed route.
# The rows are filled again and the result is written as this variant's 6_1_fill.odb, from which the flow's final
# report extracts and times it. Every step prints its progress under "route_eco:", and the script stops with an error
# when the router leaves unrouted nets or violations.
#
# With ECO_REROUTE_NDR set (a pattern of net names), the nets with a non-default rule whose names match it are routed
# again with the touched ones. The router's checker runs on the whole level before and after: the base's markers
# that name one of them send their signal nets to the router too, and those left after the route are printed. Run
# 021's top kept its H-tree's 0.16 um wires while the ECO routed hold buffers' nets beside them; the ECO's detailed
# route read 0 violations, and sign-off's checker found 15 shorts and 24 spacing markers on M6 between them. Routed
# afresh, a net's rule is known to the router; the checker shows whether that held.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_latency.tcl]
source [file join [file dirname [info script]] trim_wire.tcl]

# ECO_BASE is the base variant's results folder relative to this variant's, as load_design reads under RESULTS_DIR
set base $::env(ECO_BASE)
load_design $base/6_final.odb $base/6_final.sdc
set base [file join $::env(RESULTS_DIR) $base]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
set slow [lindex $corners 0]
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Give a divided clock each corner's own latency where ECO_CORNER_TIMING is set (flow/common/corner_timing.tcl)
set corner_timing [expr {[info exists ::env(ECO_CORNER_TIMING)] && $::env(ECO_CORNER_TIMING)}]
if {$corner_timing} {
  source [file join [file dirname [info script]] corner_timing.tcl]
}
if {[info exists ::env(ECO_HOLD_EXCLUDE_CLOCKS)] && $::env(ECO_HOLD_EXCLUDE_CLOCKS) ne ""} {
  # A generated clock reads false hold misses with both corners loaded; sign-off times it one corner at a time
  foreach clock $::env(ECO_HOLD_EXCLUDE_CLOCKS) {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
    puts "route_eco: hold of $clock left out of this session"
  }
}

proc slack_line {label} {
  set fields {}
  foreach corner $::corners {
    lappend fields [format "%s setup %.1f/%.1f hold %.1f/%.1f" $corner [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  puts "route_eco: $label: [join $fields {, }] (WNS/TNS ps), [sta::max_slew_violation_count] slew violations"
}
slack_line "routed base"

# Every instance's master and place, so that new, resized and moved cells can be found afterwards
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Nets whose pins change by a reconnection, to be routed again, and nets to be trimmed, with the removed pins' outlines
set touched {}
set trims {}

proc micron {dbu} {
  return [expr {$dbu / double($::units)}]
}

# The nets with a non-default rule that ECO_REROUTE_NDR names, by name
proc ndr_nets {} {
  set names {}
  if {![info exists ::env(ECO_REROUTE_NDR)] || $::env(ECO_REROUTE_NDR) eq ""} {
    return $names
  }
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [regexp -- $::env(ECO_REROUTE_NDR) [$net getName]]} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "route_eco: ECO_REROUTE_NDR matches no net with a non-default rule"
  }
  return $names
}

# The router's checker on the whole level: returns the markers that name one of the nets NAMES, each as a list of
# its type, its layer and its sources, and prints them. A report line that it cannot read stops the script.
proc ndr_markers {names label} {
  set file $::env(REPORTS_DIR)/route_eco_check_${label}.rpt
  file delete $file
  drt::check_drc -output_file $file
  if {![file exists $file]} {
    error "route_eco: the router's checker wrote no report $file"
  }
  set markers {}
  set all 0
  set type ""
  set sources {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr all
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set sources [regexp -all -inline {net:\S+} $list]
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)$} $line -> layer]} {
      foreach source $sources {
        if {[lsearch -exact $names [string range $source 4 end]] >= 0} {
          lappend markers [list $type $layer $sources $line]
          break
        }
      }
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "route_eco: unread line in $file: $line"
    }
  }
  close $channel
  foreach marker $markers {
    puts "route_eco: $label: [lindex $marker 0] on [lindex $marker 1] between [lindex $marker 2]"
  }
  puts "route_eco: $label: the router's checker gives $all markers, [llength $markers] of them on the\
    [llength $names] nets with a non-default rule"
  return $markers
}

# 1. Dummy loads on clock tree nets that break a slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set slew_nets [$net getName] $net
  }
}
puts "route_eco: [dict size $slew_nets] clock nets break a slew limit"
set removed 0
foreach net [dict values $slew_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkload* [$inst getName]]} continue
    set drives 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
        set drives 1
      }
    }
    if {$drives} {
      puts "route_eco: [$inst getName] drives a load and stays"
      continue
    }
    puts "route_eco: dummy load [$inst getName] ([[$inst getMaster] getName]) taken off [$net getName]"
    set pin_box [$iterm getBBox]
    dict lappend trims [$net getName] [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    foreach out [$inst getITerms] {
      if {[$out getNet] ne "NULL" && ![[$out getNet] isSpecial]} {
        set out_net [$out getNet]
        $out disconnect
        if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
          odb::dbNet_destroy $out_net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "route_eco: $removed dummy loads removed"
# Their nets keep their wires, less the branches to the removed pins, so that no net is routed again for them
dict for {name boxes} $trims {
  trim_wire [$block findNet $name] $base/6_final.def $boxes
}
# This session keeps the base's parasitics for the trimmed nets, so their new slew is read only after the final
# report has extracted the result

# The global router tracks the nets that change from here on, so every edit that needs a new route comes after this.
# Run 021's top, with its slew buffer inserted before it, routed without violations and left nets unrouted.
global_route -start_incremental

# 2. Register clock pins over ECO_CLOCK_PIN_SLEW, moved to the nearest leaf buffer of their tree. The tree builder
# names a leaf net clknet_leaf_N_ROOT after the root net of its tree, so leaves of one tree share the suffix.
if {[info exists ::env(ECO_CLOCK_PIN_SLEW)] && $::env(ECO_CLOCK_PIN_SLEW) ne ""} {
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves $root [$driver getInst]
  }
  set moved 0
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_PIN_SLEW)} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      puts [format "route_eco: clock pin %s slew %.1f ps, on %s, which is no leaf net; left" \
        [get_full_name $pin] $slew [$net getName]]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set own [[$net getFirstOutput] getInst]
    lassign [$own getLocation] own_x own_y
    set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    set nearest ""
    set best 0
    foreach leaf [dict get $leaves $root] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq $own || 2 * $best > $own_distance} {
      puts [format "route_eco: clock pin %s slew %.1f ps, %.1f um from %s; no leaf buffer of %s stands at half that; left" \
        [get_full_name $pin] $slew [micron $own_distance] [$own getName] $root]
      continue
    }
    set new_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$net getName] 1
    dict set touched [$new_net getName] 1
    puts [format "route_eco: clock pin %s slew %.1f ps, %.1f um from %s, moved to %s, %.1f um away" \
      [get_full_name $pin] $slew [micron $own_distance] [$own getName] [$nearest getName] [micron $best]]
    incr moved
  }
  puts "route_eco: $moved register clock pins moved to a nearer leaf buffer"
}
slack_line "after the clock edits, on the old wires"

# 3. A pin over its slew limit on a net that a partition's or a macro's pin drives, which no threshold swap can
# strengthen, gets a buffer of ECO_SLEW_BUFFER halfway along the net in front of it. Run 021's top read 321.4 ps at
# the stripe-2 ready repeater, 150 um from u_tile2's wide_tready.
if {[info exists ::env(ECO_SLEW_BUFFER)] && $::env(ECO_SLEW_BUFFER) ne ""} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set inserted 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $units}]
    set y [expr {($driver_y + $load_y) / 2.0 / $units}]
    # Name the buffer and its net, because insert_buffer crashed here making names of its own
    set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pin -location [list $x $y] \
      -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted]
    dict set touched [$net getName] 1
    puts [format "route_eco: slew at %s %.1f ps, driven by %s; %s inserted at (%.1f, %.1f)" $pin_name $slew \
      [[$driver getInst] getName] [get_full_name $buffer] $x $y]
    incr inserted
  }
  puts "route_eco: $inserted buffers in front of slew misses on nets that a block drives"
}

# 5. With ECO_INPUT_SETUP_MARGIN set (ps), an input path whose setup slack at the slow corner is under that margin
# loses input-hold cells (input_hold_<N>, from the clock-tree stage's input hold repair) from its path, the one with
# the least delay at the fast corner first, until the slack at the slow corner reaches the margin, while the worst
# hold slack through those cells at the fast corner, less the fast delays taken out, stays at ECO_INPUT_HOLD_KEEP
# (ps) or more. The clock-tree stage sizes those cells on estimated wires; run 025's blend then read 38.4 ps of hold
# at FF and -8.0 ps of setup at SS on one input (warp0_tdata[8]). The delays are read along this session's paths on
# the base's parasitics, and the nets joined by a removal are routed again.
# The delay of each cell output on one reported path and the path's slack (ps), from report_checks ARGS
proc path_delays {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 4 -group_path_count 1 -endpoint_path_count 1
  set report [sta::redirect_string_end]
  set delays {}
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+ [v^] (\S+) \(} $line -> delay pin]} {
      dict set delays $pin $delay
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> slack]} {
      break
    }
  }
  if {$slack eq ""} {
    error "route_eco: no path slack in the report of report_checks $args"
  }
  return [list $delays $slack]
}
proc remove_hold_cell {inst} {
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "" || $out_net eq "" || [llength [$out_net getBTerms]] > 0} {
    error "route_eco: [$inst getName] is no buffer between two internal nets"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set ::touched [$in_net getName] 1
}
if {[info exists ::env(ECO_INPUT_SETUP_MARGIN)] && $::env(ECO_INPUT_SETUP_MARGIN) ne ""} {
  set margin $::env(ECO_INPUT_SETUP_MARGIN)
  set keep $::env(ECO_INPUT_HOLD_KEEP)
  set fast [lindex $corners end]
  # Each failing input path's hold cells, their delays and the worst hold through them, read before any edit
  # The path ends are taken by name first, since each report below drops the path ends found before it
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner $slow -from [all_inputs] -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [$path_end pin]]
  }
  puts "route_eco: [llength $ends] input paths under $margin ps of setup at $slow"
  set plans {}
  foreach end $ends {
    lassign [path_delays -path_delay max -corner $slow -from [all_inputs] -to [get_pins $end]] delays setup
    set hold ""
    set candidates {}
    dict for {pin slow_delay} $delays {
      if {![regexp {^(input_hold_[0-9]+)/} $pin -> name]} continue
      lassign [path_delays -path_delay min -corner $fast -through [get_pins $pin]] fast_delays through
      if {![dict exists $fast_delays $pin]} {
        error "route_eco: no delay of $pin on its hold path at $fast"
      }
      if {$hold eq "" || $through < $hold} {
        set hold $through
      }
      lappend candidates [list $name [dict get $fast_delays $pin] $slow_delay]
    }
    lappend plans [list $end $setup $hold [lsort -real -index 1 $candidates]]
  }
  set removed_cells {}
  foreach plan $plans {
    lassign $plan end setup hold candidates
    if {$hold eq ""} {
      puts [format "route_eco: input setup %.1f ps at %s, with no input hold cell on its path; left" $setup $end]
      continue
    }
    set gained 0.0
    set spent 0.0
    foreach candidate $candidates {
      lassign $candidate name fast_delay slow_delay
      if {$setup + $gained >= $margin} break
      if {[dict exists $removed_cells $name]} {
        set gained [expr {$gained + $slow_delay}]
        set spent [expr {$spent + $fast_delay}]
        continue
      }
      if {$hold - $spent - $fast_delay < $keep} continue
      set inst [$block findInst $name]
      puts [format "route_eco: %s (%s, %.1f ps at %s, %.1f ps at %s) taken off the input path to %s" $name \
        [[$inst getMaster] getName] $slow_delay $slow $fast_delay $fast $end]
      remove_hold_cell $inst
      dict set removed_cells $name 1
      set gained [expr {$gained + $slow_delay}]
      set spent [expr {$spent + $fast_delay}]
    }
    puts [format "route_eco: input setup %.1f ps at %s; about %.1f ps with the cells taken off, hold through them %.1f ps\
      and about %.1f ps after" $setup $end [expr {$setup + $gained}] $hold [expr {$hold - $spent}]]
  }
  puts "route_eco: [dict size $removed_cells] input hold cells removed"
}

# A trim alone needs no routing: the rows are filled again and the result written
remove_fillers
if {[dict size $touched] == 0 && (![info exists ::env(ECO_HOLD_MARGIN)] || $::env(ECO_HOLD_MARGIN) eq "")} {
  # A base with nothing to mend is passed on as it stands, so that the threshold ECO after it still runs
  if {[dict size $trims] == 0} {
    puts "route_eco: nothing to change; the base is written again unchanged"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
  puts "route_eco: [dict size $trims] nets trimmed, none routed again"
  puts "route_eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# 4. Hold repair with buffers
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  if {$corner_timing} {
    set_corner_timing
  }
  # worst_slack reads in the constraints' unit (ps)
  if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
    slack_line "after hold repair"
  } else {
    puts "route_eco: hold meets its $::env(ECO_HOLD_MARGIN) ps margin"
  }
}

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

# The nets of new, resized and moved cells join the touched ones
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
    dict set touched [$net getName] 1
  }
}
puts "route_eco: $changed cells new, resized or moved; [dict size $touched] nets to route again"
# The base's markers on non-default-rule nets send them and the signal nets beside them in the markers to the
# router too
set ndr_names [ndr_nets]
if {[llength $ndr_names] > 0} {
  foreach marker [ndr_markers $ndr_names base] {
    foreach source [lindex $marker 2] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
if {[dict size $touched] == 0} {
  puts "route_eco: nothing to change; the base is written again unchanged"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
  puts "route_eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# With ECO_ACCESS_PINS_FILE set (a file of pins, one a line as INSTANCE/PIN, on which an earlier try of this ECO
# stopped with DRT-1231, no access point), the nets of those pins are routed again too: in runs 012, 020, 024 and
# 026 the router stopped so on the SE or SI pin of an unchanged register whose net kept its wire (flow/partitions.mk
# and flow/top.mk try up to three times, adding the pin that each try names).
if {[info exists ::env(ECO_ACCESS_PINS_FILE)] && $::env(ECO_ACCESS_PINS_FILE) ne ""} {
  set channel [open $::env(ECO_ACCESS_PINS_FILE)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set slash [string last / $name]
    # The router prints the database's name, whose bus brackets stand escaped
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$slash < 0 || $inst eq "NULL"} {
      error "route_eco: no instance for the pin $name of $::env(ECO_ACCESS_PINS_FILE)"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_eco: no connected pin $name of $::env(ECO_ACCESS_PINS_FILE)"
    }
    dict set touched [[$iterm getNet] getName] 1
    puts "route_eco: [[$iterm getNet] getName] routed again, since an earlier try found no access point on $name"
  }
}

# Take the wires off the touched nets, update the global route and route them among the wires that stayed
foreach name $ndr_names {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route_eco: routing $name again"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments
if {![design_is_routed]} {
  design_is_routed -verbose
  error "route_eco: the design has unrouted nets after the ECO's detailed route"
}
set violations [detailed_route_num_drvs]
puts "route_eco: $violations routing violations after the ECO"
if {$violations > 0} {
  error "route_eco: the ECO's detailed route left $violations violations"
}
# The checker also gives markers on a clean route, which sign-off's routing check leaves out (a plain route of the
# flow's gcd read 0 violations in the router and 5 markers in the checker), so the markers that remain are printed for
# sign-off to judge, and do not stop the script
if {[llength $ndr_names] > 0} {
  set left [llength [ndr_markers $ndr_names routed]]
  if {$left > 0} {
    utl::warn FLW 959 "route_eco: the router's checker gives $left markers on nets with a non-default rule after the ECO"
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "route_eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
