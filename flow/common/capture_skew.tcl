# Useful-skew step of the threshold ECO, for a level that sets CAPTURE_SKEW_zfb_NAME (flow/partitions.mk)
#
# Runs after flow/common/vt_eco.tcl on the ECO variant's 6_1_fill.odb. Where a register input still misses setup
# with the threshold swaps done, the clock cell that drives the register's clock pin goes to its slower twin (SLVT to
# LVT to RVT), which clocks the register, and the others on that leaf, a little later. The twins share footprint and
# pins, so the routing, fill and extraction stay valid. A swap is kept only where the worst setup slack improves, the
# worst hold slack stays at or above the smaller of its value before the step and the flow's hold margin, and no new
# slew violation appears; else the master is put back. Written for the blend partition's input warp0_tdata[8], whose
# capture register clocks 26.5 ps before the mean clock arrival at SS while every data cell on the path is SLVT
# already (run 025: -8.0 ps at SS). Every step prints its progress under "skew:".

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(ECO_BASE)
load_design 6_1_fill.odb 6_1_fill.sdc
set base [file join $::env(RESULTS_DIR) $base]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set margin $::env(ECO_SETUP_MARGIN)
}
set hold_floor [expr {min([sta::worst_slack -min], $::env(HOLD_SLACK_MARGIN))}]
set slews [sta::max_slew_violation_count]
puts [format "skew: before: setup %.1f ps, hold %.1f ps, %d slew violations; hold floor %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] $slews $hold_floor]

# The slower twin of a master (same cell, next threshold's suffix), or "" for none
proc slower_master {master} {
  foreach {fast slow} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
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

# The instance that drives a register's clock pin, or "" where there is none
proc clock_driver {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      return [$driver getInst]
    }
  }
  return ""
}

# The cell to slow for a hold miss at a data pin: walking back from the pin through cells with one signal input, the
# first that has a slower twin and drives no clock; a register ends the walk, as does a port or a multi-input cell
proc hold_cell {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$net getSigType] eq "CLOCK"} {
      return ""
    }
    if {[slower_master [[$inst getMaster] getName]] ne ""} {
      return [$inst getName]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Mend the hold misses under the floor that a later clock left at the data pins of a leaf's registers, each by one
# slower cell on its path, kept where the pin's hold improves and the worst setup stays at or above setup_floor.
# Returns the swaps made, as name and old master, so that the caller can undo them.
proc mend_hold {leaf hold_floor setup_floor} {
  set made {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set found 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects \
        [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $leaf/Y]] -filter "direction == input"]]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
      set before [get_property $pin slack_min]
      if {$before >= $hold_floor} continue
      set name [hold_cell $pin]
      if {$name eq ""} continue
      set master [get_property [get_cells $name] ref_name]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[slower_master $master]] 0]
      if {[get_property $pin slack_min] > $before && [sta::worst_slack -max] >= $setup_floor} {
        lappend made $name $master
        incr found
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
    }
    if {!$found} break
  }
  return $made
}

# Setup is better than before where the worst slack rose, or the total negative slack rose with the worst kept
proc better {setup tns} {
  set new_setup [sta::worst_slack -max]
  return [expr {$new_setup > $setup + 0.1 || ($new_setup >= $setup && [sta::total_negative_slack -max] > $tns + 0.1)}]
}

proc swap_master {name master} {
  set cell [get_cells $name]
  unset_dont_touch $cell
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  set_dont_touch $cell
}

set kept 0
for {set round 0} {$round < 6} {incr round} {
  if {[sta::worst_slack -max] >= $margin} break
  # Choose the candidates before any swap, since a swap invalidates the path ends
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[catch {sta::sta_to_db_pin [$end pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    set driver [clock_driver [$iterm getInst]]
    if {$driver ne "" && [$driver getName] ni $drivers} {
      lappend drivers [$driver getName]
    }
  }
  set swaps 0
  foreach name $drivers {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set master [$master getName]
    set twin [slower_master $master]
    if {$twin eq ""} continue
    set setup [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    swap_master $name $twin
    set new_setup [sta::worst_slack -max]
    set mended {}
    if {[better $setup $tns] && [sta::worst_slack -min] < $hold_floor} {
      set mended [mend_hold $name $hold_floor $setup]
      set new_setup [sta::worst_slack -max]
    }
    set new_hold [sta::worst_slack -min]
    if {[better $setup $tns] && $new_hold >= $hold_floor && [sta::max_slew_violation_count] <= $slews} {
      puts [format "skew: %s %s to %s: setup %.1f to %.1f ps, hold %.1f ps, %d data cells slowed for hold%s" $name \
        $master $twin $setup $new_setup $new_hold [expr {[llength $mended] / 2}] \
        [expr {[llength $mended] ? " ([join [dict keys $mended] {, }])" : ""}]]
      incr swaps
      incr kept
    } else {
      foreach {cell old} $mended {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$old] 0]
      }
      swap_master $name $master
      puts [format "skew: %s %s to %s undone: setup %.1f to %.1f ps, hold %.1f ps" $name $master $twin $setup \
        $new_setup $new_hold]
    }
  }
  puts [format "skew: round %d, %d swaps: setup %.1f ps, TNS %.1f ps" $round $swaps [sta::worst_slack -max] \
    [sta::total_negative_slack -max]]
  if {!$swaps} break
}
puts [format "skew: after: setup %.1f ps, hold %.1f ps, %d slew violations; %d clock cells swapped" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] $kept]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "skew: written $::env(RESULTS_DIR)/6_1_fill.odb"
