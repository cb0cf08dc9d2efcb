# Threshold-swap ECO on a routed level
#
# Reads the base variant's final database and its extracted parasitics at every corner, optionally narrows the
# H-tree's tap spread by slowing the buffers of the earliest taps (ECO_BALANCE_TAPS), mends slew violations by a
# faster threshold of their drivers, mends setup misses by swapping cells on the failing paths to a faster
# threshold of the same cell (RVT to LVT to SLVT), and then hold misses by a slower one. The twins share
# their footprint and pins, so no wire changes and the routing, fill and extraction stay valid. A swap that would
# take an endpoint's hold below the smaller of its slack before and the flow's hold margin is undone. The result is
# written as the ECO variant's 6_1_fill.odb, from which the flow's final report and GDS stages write the final
# database. Every step prints its progress under "eco:".

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_latency.tcl]

# ECO_BASE is the base variant's results folder relative to this variant's, as load_design reads under RESULTS_DIR
set base $::env(ECO_BASE)
load_design $base/6_final.odb $base/6_final.sdc
set base [file join $::env(RESULTS_DIR) $base]
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}

# Read the constraints once the wires are extracted, so that the port delays count from the same registers' mean
# arrival as sign-off's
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
    puts "eco: hold of $clock left out of this session"
  }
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

# The faster twin of a master: the same cell name with the next threshold's suffix, or "" for none
set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
proc faster_twin {master} {
  foreach {slow fast} [list [lindex $::order 0] [lindex $::order 1] [lindex $::order 1] [lindex $::order 2]] {
    if {[string match *$slow $master]} {
      set name "[string range $master 0 end-[string length $slow]]$fast"
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# The cells on a path's data part, clock tree cells left out, so that no clock arrival moves
proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$name in $cells} continue
    set clock 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $name
    }
  }
  return $cells
}

# The slower twin of a master, or "" for none
proc slower_twin {master} {
  foreach {fast slow} [list [lindex $::order 2] [lindex $::order 1] [lindex $::order 1] [lindex $::order 0]] {
    if {[string match *$fast $master]} {
      set name "[string range $master 0 end-[string length $fast]]$slow"
      if {[llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# With ECO_BALANCE_TAPS, first narrow the H-tree's tap spread at the slow corner by slowing the tap and arm buffers
# that feed the earliest tap (SLVT to LVT to RVT), keeping a swap only where the spread at the slow corner narrows and
# the spread at the fast corner does not widen by more than 2 ps
proc tap_spread {taps corner} {
  set times [clock_arrivals $taps $corner]
  if {[llength $times] != [llength $taps]} {
    error "eco: only [llength $times] of [llength $taps] taps have a clock arrival at $corner"
  }
  return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $times]
}
if {[info exists ::env(ECO_BALANCE_TAPS)] && $::env(ECO_BALANCE_TAPS)} {
  set block [ord::get_db_block]
  set taps {}
  set feeders {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_tap_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend taps [sta::find_pin [$iterm getName]]
        set arm [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        lappend feeders [list [$inst getName] [$arm getName]]
      }
    }
  }
  lassign $corners slow fast
  for {set step 0} {$step < 12} {incr step} {
    lassign [tap_spread $taps $slow] spread times
    set fast_spread [lindex [tap_spread $taps $fast] 0]
    puts [format "eco: tap spread %.1f ps at %s, %.1f ps at %s" $spread $slow $fast_spread $fast]
    set earliest [lsearch -exact $times [tcl::mathfunc::min {*}$times]]
    set accepted 0
    foreach name [lindex $feeders $earliest] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set twin [slower_twin $master]
      if {$twin eq ""} continue
      # The tree's buffers are dont_touch against repair; the swap keeps their place, pins and nets
      unset_dont_touch $cell
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set_dont_touch $cell
      set new_spread [lindex [tap_spread $taps $slow] 0]
      set new_fast [lindex [tap_spread $taps $fast] 0]
      if {$new_spread < $spread - 0.5 && $new_fast <= $fast_spread + 2.0} {
        puts "eco: $name $master to $twin"
        set accepted 1
        break
      }
      unset_dont_touch $cell
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set_dont_touch $cell
    }
    if {!$accepted} break
  }
  if {$corner_timing} {
    set_corner_timing
  }
  slack_line "after the tap balance"
}

# The setup margin of the swaps: ECO_SETUP_MARGIN where the level's configuration gives one, else the flow's
set margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set margin $::env(ECO_SETUP_MARGIN)
}
puts "eco: setup margin $margin ps"

# Try a cell on its twin and keep it only where the check below holds, else put the master back
proc try_twin {cell twin check} {
  set master [get_property $cell ref_name]
  if {[catch {replace_cell $cell [lindex [get_lib_cells */$twin] 0]}]} {
    return 0
  }
  if {[uplevel 1 [list expr $check]]} {
    return 1
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return 0
}

# A cell that drives a clock net, so that its threshold stays as the tree was balanced with
proc drives_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Mend slew violations at each violating pin, step by step until it meets its limit: its driver to a faster
# threshold, whose stronger drive gives a sharper edge; then the cells that drive that driver's inputs, for a sharper
# edge into it; then the net's other loads to a slower threshold, whose input pins load the net less (SDFHx1's SE is
# 1.023 fF at RVT against 1.053 at LVT and 1.083 at SLVT). A load swap is kept only where the worst setup slack stays
# at or above the smaller of the margin and its value before. Run 021's tile missed by 0.9 ps at two clock gates' SE
# pins on a scan enable net of 80 loads, whose BUFx5 SLVT driver has no faster twin.
# The session's limit is 2 ps under the platform's 320 ps, because sign-off reads its own extraction to a tenth of a
# picosecond; the written constraints keep the platform's
set_max_transition 318 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set mended 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set start [get_property $pin slew_max]
  if {$start <= $limit} {
    puts [format "eco: slew at %s met by an earlier swap" $pin_name]
    incr mended
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set steps {}

  # Driver
  set cell [get_cells [$driver_inst getName]]
  set twin [faster_twin [get_property $cell ref_name]]
  set before [get_property $pin slew_max]
  if {$twin ne "" && [try_twin $cell $twin {[get_property $pin slew_max] < $before}]} {
    lappend steps "driver [get_full_name $cell] to $twin"
  }

  # Cells that drive the driver's inputs
  foreach term [$driver_inst getITerms] {
    if {[get_property $pin slew_max] <= $limit} break
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set upstream [[$term getNet] getFirstOutput]
    if {$upstream eq "NULL"} continue
    set cell [get_cells [[$upstream getInst] getName]]
    set twin [faster_twin [get_property $cell ref_name]]
    set before [get_property $pin slew_max]
    if {$twin ne "" && [try_twin $cell $twin {[get_property $pin slew_max] < $before}]} {
      lappend steps "upstream [get_full_name $cell] to $twin"
    }
  }

  # The net's loads that drive no clock
  set loads 0
  set setup_floor [expr {min([sta::worst_slack -max], $margin)}]
  foreach term [$net getITerms] {
    if {[get_property $pin slew_max] <= $limit} break
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[drives_clock $inst]} continue
    set cell [get_cells [$inst getName]]
    set twin [slower_twin [get_property $cell ref_name]]
    set before [get_property $pin slew_max]
    if {$twin ne "" && [try_twin $cell $twin \
        {[get_property $pin slew_max] < $before && [sta::worst_slack -max] >= $setup_floor}]} {
      incr loads
    }
  }
  if {$loads} {
    lappend steps "$loads loads to a slower threshold"
  }
  set after [get_property $pin slew_max]
  puts [format "eco: slew at %s %.1f to %.1f ps (limit %.1f): %s" $pin_name $start $after $limit [expr {[llength $steps] ? [join $steps ", "] : "no swap helped"}]]
  if {$after <= $limit} {
    incr mended
  }
}
puts "eco: $mended slew violations mended, [sta::max_slew_violation_count] left"

set hold_margin $::env(HOLD_SLACK_MARGIN)
set swapped 0
set undone 0
set tried {}
for {set round 0} {$round < 40} {incr round} {
  # Slack margins in the constraints' unit (ps); a path end's own slack in seconds
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} break
  # Choose every swap of the round before making any, since a swap invalidates the path ends: on each failing path
  # the slowest-threshold cell with a twin that was not tried at its present threshold, RVT first, then LVT
  set plan {}
  foreach end $ends {
    if {[$end slack] >= $margin * 1e-12} continue
    set choice ""
    foreach threshold [lrange $::order 0 1] {
      foreach name [path_cells $end] {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        if {[dict exists $tried "$name [$master getName]"]} continue
        if {[string match *$threshold [$master getName]] && [faster_twin [$master getName]] ne ""} {
          set choice $name
          dict set tried "$name [$master getName]" 1
          break
        }
      }
      if {$choice ne ""} break
    }
    if {$choice ne ""} {
      lappend plan [get_full_name [$end pin]] $choice
    }
  }
  set ends {}
  set swaps 0
  foreach {endpoint_name choice} $plan {
    # An endpoint is a register pin or an output port
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
      set endpoint [get_ports $endpoint_name]
    }
    set floor [expr {min([get_property $endpoint slack_min], $hold_margin)}]
    set cell [get_cells $choice]
    set master [get_property $cell ref_name]
    if {[catch {replace_cell $cell [lindex [get_lib_cells */[faster_twin $master]] 0]} error]} {
      # A dont_touch cell keeps its master
      puts "eco: $choice kept: $error"
      continue
    }
    if {[get_property $endpoint slack_min] < $floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
    } else {
      incr swaps
      incr swapped
    }
  }
  slack_line "round $round, $swaps swaps"
  if {!$swaps} break
}
puts "eco: $swapped cells swapped to a faster threshold, $undone swaps undone for hold"

# Mend hold misses up to ECO_HOLD_TARGET by swapping the driver of each failing register input to its slower twin
# (SLVT to LVT to RVT), keeping a swap only where the input's hold improves and the worst setup slack stays above
# the smaller of the margin and its value before. Run 017's routed partitions missed hold at FF by 0.5 and 1.8 ps on
# scan hops that the global route's hold repair left. The endpoints are found by their slack, since
# find_timing_paths on hold paths crashed OpenSTA here.
#
# Where the input's driver has no slower twin left (a hold buffer already at RVT, for example), the swap walks back
# along the path: through cells with a single signal input, up to the launching register, which it may slow too.
# Run 026's tile missed hold at FF by 1.7 ps on a scan hop whose hold buffer was already RVT while the launching
# register stayed LVT. A multi-input cell ends the walk, since its slowest input is not known without a hold path.
proc hold_candidate {pin tried} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[drives_clock $inst]} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[slower_twin $master] ne "" && ![dict exists $tried "[$inst getName] $master"]} {
      return [get_cells [$inst getName]]
    }
    if {[[$inst getMaster] isSequential]} {
      return ""
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}
set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor [expr {min([sta::worst_slack -max], $margin)}]
set data_pins [all_registers -data_pins]
set slowed 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set swaps 0
  foreach pin $data_pins {
    set before [get_property $pin slack_min]
    if {$before >= $hold_target} continue
    set cell [hold_candidate $pin $tried]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set twin [slower_twin $master]
    dict set tried "$name $master" 1
    if {[catch {replace_cell $cell [lindex [get_lib_cells */$twin] 0]} error]} {
      puts "eco: $name kept: $error"
      continue
    }
    if {[get_property $pin slack_min] <= $before || [sta::worst_slack -max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      puts [format "eco: hold at %s %.1f to %.1f ps, %s %s to %s" [get_full_name $pin] $before \
        [get_property $pin slack_min] $name $master $twin]
      incr swaps
      incr slowed
    }
  }
  slack_line "hold round $round, $swaps swaps"
  if {!$swaps} break
}
puts "eco: $slowed cells swapped to a slower threshold for hold"

# Write the ECO variant's database, with the constraints that the final report reads
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
