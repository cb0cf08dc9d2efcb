# Clock tree completion and timing repair

source [file join [file dirname [info script]] clock_latency.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return 1 if no clock gate stands between the clock port and a buffer of the tree
proc ungated {inst} {
  while {1} {
    set driver [[$inst findITerm A] getNet]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver [$driver getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Find the tree's ungated leaf buffers, which drive the registers' clock pins
set leaves {}
foreach pin [register_clock_pins] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![dict exists $leaves [[$driver getInst] getName]] && [ungated [$driver getInst]]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
puts "clock: [dict size $leaves] ungated leaf buffers drive registers"

# Hang each macro clock pin on a buffer of its own, a twin of the nearest leaf buffer fed one level above that
# leaf. The macro is then clocked a little ahead of the registers around it, which eases the 50 ps hold of its
# inputs, and its read data gains the same time.
set index 0
foreach pin [macro_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best_distance 0
  foreach leaf [dict values $leaves] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clk_macro_$index"]
  $net setSigType CLOCK
  set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  [$buffer findITerm A] connect [[$parent findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Stand the buffer just outside the macro's pin edge
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {2 * $units}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $offset - [[$nearest getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [$iterm getName] hung on clkbuf_macro_$index, a [[$nearest getMaster] getName] fed like\
    [$parent getName], above [$nearest getName] [format %.1f [expr {$best_distance / double($units)}]] um away"
  incr index
}
detailed_placement
estimate_parasitics -placement

# Balance every sink, macros included, where CLOCK_BALANCE_WINDOW is set
if {[info exists ::env(CLOCK_BALANCE_WINDOW)] && $::env(CLOCK_BALANCE_WINDOW) ne ""} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# Stand a buffer at the clock port, so that the port's driver sees a short net and the long wire to the tree's
# root is driven by a clock buffer
set target $::env(CLOCK_LATENCY_TARGET)
set slow [lindex $::env(CORNERS) 0]
set port_pins [port_register_clock_pins]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set port_box [$clock_port getBBox]
set location [list [expr {[$port_box xCenter] / double($units)}] \
  [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [[$clock_port getNet] getName] -location $location \
  -buffer_name clkbuf_port -net_name clk_port
estimate_parasitics -placement
set mean [lindex [arrival_summary [clock_arrivals $port_pins $slow]] 0]
puts [format "clock: port registers' mean arrival at %s is %.1f ps as built, target %s ps" $slow $mean $target]
if {$target > 0 && $mean - $target > 15} {
  utl::warn FLW 941 [format "clock: the tree alone arrives %.1f ps late at the port registers" [expr {$mean - $target}]]
}

# Pad the root with more buffers at the port until the mean is within half a buffer's delay of the target. A
# BUFx24 driving its like adds about 20 ps at SS, which serves until the first buffer is measured.
set step 20.0
set padded 0
while {$target - $mean > $step / 2 && $padded < 20} {
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [[$clock_port getNet] getName] -location $location \
    -buffer_name clkbuf_root_$padded -net_name clk_root_$padded
  incr padded
  estimate_parasitics -placement
  set previous $mean
  set mean [lindex [arrival_summary [clock_arrivals $port_pins $slow]] 0]
  set step [expr {max(1.0, $mean - $previous)}]
  puts [format "clock: %d root buffers, mean arrival %.1f ps (%.1f ps a buffer)" $padded $mean $step]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again now that the tree stands, so that every port delay counts from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the inputs for their hold with SLVT cells, whose delay grows least from FF to SS. An input's -30 ps hold
# budget needs about 80 ps at FF, which RVT hold buffers stretch to over 200 ps at SS, past what the setup budget
# leaves. Each round gives one more cell to every input still short of the hold margin whose setup at SS can spare
# it: the delay cell while the input lacks more than INPUT_HOLD_DELAY_STEP, else the buffer.
set margin $::env(HOLD_SLACK_MARGIN)
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend inputs $port
  }
}
set delayed 0
for {set round 0} {$round < 12} {incr round} {
  set short {}
  foreach port $inputs {
    set lack [expr {$margin - [get_property $port slack_min]}]
    set setup [get_property $port slack_max]
    if {$lack > $::env(INPUT_HOLD_DELAY_STEP) && $setup > 2 * $::env(INPUT_HOLD_SETUP_GUARD)} {
      lappend short $port $::env(INPUT_HOLD_DELAY_CELL)
    } elseif {$lack > 0 && $setup > $::env(INPUT_HOLD_SETUP_GUARD)} {
      lappend short $port $::env(INPUT_HOLD_BUFFER)
    }
  }
  if {![llength $short]} break
  foreach {port cell} $short {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
      -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
      -buffer_name input_hold_$delayed -net_name input_hold_$delayed
    incr delayed
  }
  estimate_parasitics -placement
  puts "clock: input hold round $round, [expr {[llength $short] / 2}] inputs delayed by one more cell"
}
puts "clock: $delayed input hold cells"
detailed_placement
estimate_parasitics -placement

# Repair setup at SS and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Fix the clock tree in place, so that the legalizations after later repairs cannot stretch its nets
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "clock: fixed $fixed clock tree cells in place"

# Report the arrivals and the slack after repair
report_clock_arrivals $::env(CORNERS) $target $::env(REPORTS_DIR)/4_clock_arrivals.txt
foreach corner $::env(CORNERS) {
  puts [format "clock: after repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
