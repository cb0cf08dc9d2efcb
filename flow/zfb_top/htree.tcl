# Clock H-tree of the top level

source [file join [file dirname [info script]] .. common clock_latency.tcl]
set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]

# Estimate clock wires as they extract on M6 and M7
# The routed minimum-width clock nets of run 015 extracted at about 24 ohm/um and 0.23 fF/um, twice the resistance of
# the platform's M6 figure, and taps balanced on the platform's figures came 32 ps apart after routing. The H-tree's
# own nets are five times as wide, so the taps are timed with HTREE_WIRE_RES and HTREE_WIRE_CAP, and every other
# clock net, the own trees among them, with CLOCK_WIRE_RES and CLOCK_WIRE_CAP.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_propagated_clock [all_clocks]

# Drop the spine reserves that kept room for the buffers
set reserves 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr reserves
  }
}
puts "htree: dropped $reserves spine reserves"

# Find the clock port, the partitions' clk pins and the top's own sinks
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set partition_pins {}
set own_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend own_sinks $iterm
  }
}
puts "htree: [dict size $partition_pins] partition clk pins and [llength $own_sinks] own sinks on [$clock_net getName]"

# Return the location of an instance pin in microns
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Lay the tree along the middle of the spine, between the clk pins that face it, and branch at the middle of the
# span of the pins
set pin_xs {}
set pin_ys {}
foreach iterm [dict values $partition_pins] {
  lassign [pin_location $iterm] x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set ::htree(y) [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set ::htree(end,west) [tcl::mathfunc::min {*}$pin_xs]
set ::htree(end,east) [tcl::mathfunc::max {*}$pin_xs]
set ::htree(branch) [expr {($::htree(end,west) + $::htree(end,east)) / 2}]
puts [format "htree: spine middle at y = %.3f um, pins from x = %.3f to %.3f um, branch point at x = %.3f um" \
  $::htree(y) $::htree(end,west) $::htree(end,east) $::htree(branch)]

# Collect the fixed cells once, so that a buffer can be placed clear of them
set ::htree(fixed) {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::htree(fixed) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::htree(buffers) {}

# Return 1 if a fixed cell or another tree buffer covers part of a box in database units
proc covered {inst x1 y1 x2 y2} {
  set boxes $::htree(fixed)
  foreach other $::htree(buffers) {
    if {$other ne $inst && [$other isPlaced]} {
      set box [$other getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
      return 1
    }
  }
  return 0
}

# Place a tree buffer FIRM in the row nearest to a point in microns, centred on the free sites nearest to it. Other
# cells under it move aside in the next detailed placement.
proc place_tree_buffer {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 7] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 100} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax] || [covered $inst $left [$box yMin] $right [$box yMax]]} {
          continue
        }
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 951 [format "htree: no room for %s near x = %.3f, y = %.3f um" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Add a tree buffer driven by a net, with a new clock net on its output, and place it
proc add_tree_buffer {name cell input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clk_]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::htree(buffers) $inst
  place_tree_buffer $inst $x $y
  return $inst
}

# Add repeaters on the spine from one point to another, driven from a net, and return the segments that they cut
# the line into, each as its net and the x range that it spans in microns
proc add_repeated_line {prefix input_net from to} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::env(HTREE_REPEATER_SPACING))))}]
  set net $input_net
  set start $from
  set segments {}
  for {set k 1} {$k < $count} {incr k} {
    set x [expr {$from + ($to - $from) * $k / double($count)}]
    lappend segments [list $net $start $x]
    set inst [add_tree_buffer ${prefix}_$k $::env(HTREE_BUFFER) $net $x $::htree(y)]
    set net [[$inst findITerm Y] getNet]
    set start $x
  }
  lappend segments [list $net $start $to]
  return $segments
}

# Return the arm net that passes a point of the spine on one side
proc arm_net {side x} {
  foreach segment $::htree(segments,$side) {
    lassign $segment net from to
    if {($x - $from) * ($x - $to) <= 0} {
      return $net
    }
  }
  return [lindex $::htree(segments,$side) end 0]
}

# Place a tap buffer on the spine and drive it from the arm segment that passes there
proc place_tap {buffer side x} {
  set input [$buffer findITerm A]
  set net [arm_net $side $x]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  place_tree_buffer $buffer $x $::htree(y)
}

# Return the midway clock arrivals at instance pins at a corner, in ps
proc tap_arrivals {iterms corner} {
  set_wire_rc -clock -resistance $::env(HTREE_WIRE_RES) -capacitance $::env(HTREE_WIRE_CAP)
  estimate_parasitics -placement
  set arrivals [clock_arrivals [lmap iterm $iterms {sta::find_pin [$iterm getName]}] $corner]
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  estimate_parasitics -placement
  return $arrivals
}

# Return how much later a tap arrives than the mean of the far taps at a corner, in ps
proc tap_lateness {tap corner} {
  set arrivals [tap_arrivals [concat [list $tap] $::htree(far_taps)] $corner]
  return [expr {[lindex $arrivals 0] - [lindex [arrival_summary [lrange $arrivals 1 end]] 0]}]
}

# Slide a tap buffer along its arm, from beside its tap towards the end of the arm (x in microns), until the tap
# arrives with the far taps at a corner. The wire out to the buffer and back to the tap pads the tap, because wire
# delay stays the same from corner to corner where a buffer's does not. The buffer takes its input from the arm
# segment where it stands, so it passes the same repeaters as the far taps up to there, and the arrival rises in a
# step at each repeater that it passes; the search keeps the nearer side of such a step.
proc pad_with_wire {buffer tap side corner from to} {
  place_tap $buffer $side $from
  set early_lateness [tap_lateness $tap $corner]
  if {$early_lateness >= 0} {
    utl::warn FLW 952 [format "htree: %s arrives %.1f ps late with its buffer beside it" [$tap getName] \
      $early_lateness]
    return
  }
  place_tap $buffer $side $to
  set late_lateness [tap_lateness $tap $corner]
  if {$late_lateness <= 0} {
    utl::warn FLW 953 [format "htree: %s arrives %.1f ps early with its buffer at the end of its arm" \
      [$tap getName] $late_lateness]
    return
  }
  set early $from
  set late $to
  for {set step 0} {$step < 12} {incr step} {
    set x [expr {($early + $late) / 2}]
    place_tap $buffer $side $x
    set lateness [tap_lateness $tap $corner]
    if {$lateness < 0} {
      set early $x
      set early_lateness $lateness
    } else {
      set late $x
      set late_lateness $lateness
    }
  }
  if {abs($early_lateness) < abs($late_lateness)} {
    set x $early
  } else {
    set x $late
  }
  place_tap $buffer $side $x
  set lateness [tap_lateness $tap $corner]
  puts [format "htree: %s padded with %.1f um of wire, %+.1f ps from the far taps" [$tap getName] \
    [expr {2 * abs($x - $from)}] $lateness]
}

# Root the tree at the port, repeat the trunk to the branch point and drive one repeated arm each way from there
# A single buffer drove each of the 246 um trunk and the 168 um arms in run 013, which left 462 ps of slew at the arm
# buffers and 335 ps of insertion at the taps.
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set root [add_tree_buffer clkbuf_htree_root $::env(HTREE_BUFFER) $clock_net $port_x $::htree(y)]
set trunk [add_repeated_line clkbuf_htree_trunk [[$root findITerm Y] getNet] $port_x $::htree(branch)]
set trunk_net [lindex $trunk end 0]
foreach side {west east} {
  set buffer [add_tree_buffer clkbuf_htree_$side $::env(HTREE_BUFFER) $trunk_net $::htree(branch) $::htree(y)]
  set ::htree(arm,$side) [[$buffer findITerm Y] getNet]
  set ::htree(segments,$side) [add_repeated_line clkbuf_htree_$side $::htree(arm,$side) $::htree(branch) \
    $::htree(end,$side)]
  set taps($side) 0
  puts [format "htree: %s arm in %d segments" $side [llength $::htree(segments,$side)]]
}
puts [format "htree: trunk in %d segments" [llength $trunk]]

# Give every partition a tap buffer on the arm on its side of the branch point
# A partition whose pin lies in the outer quarters of the span has its tap buffer in the spine next to its pin,
# at the end of the arm. The others are padded below.
set span [expr {$::htree(end,east) - $::htree(end,west)}]
set ::htree(near_taps) {}
set ::htree(far_taps) {}
dict for {name iterm} $partition_pins {
  lassign [pin_location $iterm] x y
  set side [expr {$x < $::htree(branch) ? "west" : "east"}]
  set buffer [add_tree_buffer clkbuf_tap_$name $::env(HTREE_TAP_BUFFER) [arm_net $side $x] $x $::htree(y)]
  incr taps($side)
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  if {abs($x - $::htree(branch)) > $span / 4} {
    lappend ::htree(far_taps) $iterm
  } else {
    lappend ::htree(near_taps) [list $buffer $iterm $side]
  }
}

# Give the top's own registers a tap buffer beside the branch point, on the arm with fewer taps, until their tree
# is built
set side [expr {$taps(west) <= $taps(east) ? "west" : "east"}]
set own_buffer [add_tree_buffer clkbuf_tap_top $::env(HTREE_TAP_BUFFER) [arm_net $side $::htree(branch)] \
  $::htree(branch) $::htree(y)]
set own_net [[$own_buffer findITerm Y] getNet]
foreach iterm $own_sinks {
  $iterm disconnect
  $iterm connect $own_net
}
puts "htree: [llength $own_sinks] own sinks moved to [$own_net getName]"

# Check that the tree builder gets the own tap net, and only nets that exist
set clock_nets [lindex $::env(CTS_ARGS) [expr {[lsearch -exact $::env(CTS_ARGS) -clk_nets] + 1}]]
if {[$own_net getName] ni $clock_nets} {
  utl::error FLW 955 "htree: CTS_ARGS gives -clk_nets {$clock_nets} without the own tap net [$own_net getName]"
}
foreach name $clock_nets {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 956 "htree: CTS_ARGS names the clock net $name, which does not exist"
  }
}

# Pad the near partition taps at the slow corner
foreach tap $::htree(near_taps) {
  lassign $tap buffer iterm side
  lassign [pin_location $iterm] x y
  pad_with_wire $buffer $iterm $side $slow $x $::htree(end,$side)
}

# Report the arrival at each partition tap
set partition_taps [concat $::htree(far_taps) [lmap tap $::htree(near_taps) {lindex $tap 1}]]
foreach corner $::env(CORNERS) {
  set arrivals [tap_arrivals $partition_taps $corner]
  foreach iterm $partition_taps arrival $arrivals {
    puts [format "htree: %-12s arrives at %6.1f ps at %s" [$iterm getName] $arrival $corner]
  }
  lassign [arrival_summary $arrivals] mean low high
  puts [format "htree: partition taps at %s from %.1f to %.1f ps, spread %.1f ps" $corner $low $high \
    [expr {$high - $low}]]
}

# Route the tree's nets wide on M6 and M7
# At the minimum width, run 020's H-tree nets extracted at about 24 ohm/um. M6 and M7 take only the widths of their
# width table (0.032, 0.16 um and up), so the tree uses the next one. The rule gives no spacing: the router keeps the
# technology's wide-metal spacing anyway, and with a spacing in the rule the global router stopped with GRT-0228 on
# an edge whose usage had wrapped round (65437 against 3300, run 021).
set width $::env(HTREE_NDR_WIDTH)
create_ndr -name htree_wide -width [list M6 $width M7 $width]
set ndr_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk_(htree|tap)_} [$net getName]]} {
    assign_ndr -ndr htree_wide -net [$net getName]
    incr ndr_nets
  }
}
puts "htree: $ndr_nets tree nets routed $width um wide on M6 and M7"

# Stand the divider and its clock buffers at the middle of the axil_clk registers, on SLVT cells
# The divider's register is a clk sink in the common window, so the axil_clk registers come later by its
# clock-to-output, the buffers and their own tree, and the whole must stay within the 715 ps that the divided clock
# is given. In run 021's first tree the divider stood 233 ps before its registers at SS.
set divided_source [sta::sta_to_db_pin [lindex [get_property [get_clocks axil_clk] sources] 0]]
set divider [$divided_source getInst]
set divider_cells {}
while {![[$divider getMaster] isSequential]} {
  lappend divider_cells $divider
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
lappend divider_cells $divider
set x 0
set y 0
set divided_registers [all_registers -clock axil_clk -cells]
foreach register $divided_registers {
  lassign [[sta::sta_to_db_inst $register] getLocation] register_x register_y
  set x [expr {$x + $register_x}]
  set y [expr {$y + $register_y}]
}
set x [expr {$x / [llength $divided_registers]}]
set y [expr {$y / [llength $divided_registers]}]
foreach inst $divider_cells {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set twin $::env(DIVIDER_CLOCK_BUFFER)
  } else {
    set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
  }
  if {$twin ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
puts [format "htree: divider %s and its %d clock cells moved to the middle of %d axil_clk registers at (%.1f, %.1f) um" \
  [$divider getName] [expr {[llength $divider_cells] - 1}] [llength $divided_registers] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
