# Clock sink balancing

# Delay the early leaves of a built tree until every sink of the level arrives within CLOCK_BALANCE_WINDOW of its
# latest leaf at the slow corner. The tree builder balances the gated branches against the free ones coarsely: in run
# 020 the tile's registers behind clock gates with no buffer below them came up to 70 ps after the ones behind gates
# with two, and sign-off's extraction stretched that to 114 ps. A leaf is the cell that drives a sink's clock pin (a
# leaf buffer, a clock gate or a macro's own buffer), and it is delayed by a buffer ahead of its clock input, so that
# only its own sinks move.

# Return the cell and clock input that drive a sink's clock pin
proc clock_leaf {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  foreach input {A CLK} {
    set iterm [$inst findITerm $input]
    if {$iterm ne "NULL"} {
      return [list $inst $iterm]
    }
  }
  return {}
}

# Return a dict from each leaf's name to {mean arrival, instance, input, sink count} at a corner
proc leaf_arrivals {pins corner} {
  set sums {}
  set cells {}
  foreach pin $pins {
    set arrival [clock_arrivals [list $pin] $corner]
    set leaf [clock_leaf $pin]
    if {![llength $arrival] || ![llength $leaf]} continue
    set name [[lindex $leaf 0] getName]
    dict lappend sums $name $arrival
    dict set cells $name $leaf
  }
  set leaves {}
  dict for {name arrivals} $sums {
    lassign [arrival_summary $arrivals] mean
    lassign [dict get $cells $name] inst input
    dict set leaves $name [list $mean $inst $input [llength $arrivals]]
  }
  return $leaves
}

set balance_block [ord::get_db_block]
set balance_units [$balance_block getDbUnitsPerMicron]
set balance_corner [lindex $::env(CORNERS) 0]
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set balance_cell $::env(CLOCK_BALANCE_BUFFER)
# Only clk's sinks count, since a register on a generated clock has no clk arrival. A level's partitions are not
# its sinks (CLOCK_BALANCE_MACROS = 0 at the top), because the H-tree clocks them.
set balance_pins [register_clock_pins]
if {![info exists ::env(CLOCK_BALANCE_MACROS)] || $::env(CLOCK_BALANCE_MACROS)} {
  set balance_pins [concat $balance_pins [macro_clock_pins]]
}
set balance_added 0
estimate_parasitics -placement

# Aim at the latest leaf that holds more than a few sinks, so that one stray register does not set the window
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set leaves [leaf_arrivals $balance_pins $balance_corner]
  set latest 0.0
  set earliest 1e9
  dict for {name leaf} $leaves {
    lassign $leaf mean inst input count
    if {$count >= 4} {
      set latest [expr {max($latest, $mean)}]
    }
    set earliest [expr {min($earliest, $mean)}]
  }
  set floor [expr {$latest - $balance_window}]
  puts [format "balance: round %d, leaves from %.1f to %.1f ps at %s, %d leaves" $round $earliest $latest \
    $balance_corner [dict size $leaves]]

  # Delay each leaf under the floor by one more buffer ahead of its clock input
  set early 0
  dict for {name leaf} $leaves {
    lassign $leaf mean inst input count
    if {$mean >= $floor} continue
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($balance_units)}] [expr {[$box yMin] / double($balance_units)}]]
    insert_buffer -buffer_cell $balance_cell -load_pins [list [sta::find_pin [$input getName]]] -location $location \
      -buffer_name "clkbuf_balance_$balance_added" -net_name "clk_balance_$balance_added"
    [$input getNet] setSigType CLOCK
    incr balance_added
    incr early
  }
  if {!$early} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set leaves [leaf_arrivals $balance_pins $balance_corner]
set means [lmap leaf [dict values $leaves] {lindex $leaf 0}]
lassign [arrival_summary $means] mean low high
puts [format "balance: %d buffers added, leaves from %.1f to %.1f ps at %s, mean %.1f ps" $balance_added $low $high \
  $balance_corner $mean]
