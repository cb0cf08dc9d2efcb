# Clock tree preparation

# Take the macros' clock pins off the clock net before the tree is built. The tree builder would give them a macro
# tree of their own, clocked well apart from the registers, and they are hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {![get_property [sta::find_pin [$iterm getName]] is_clock]} continue
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock: took [llength $::macro_clock_pins] macro clock pins off the clock net for the tree builder"

# Split points {x y index} into groups of at most a given size and at most a given span across (in database units)
# by cutting each group at its median across its longer side, and return the groups. Without the span, a register
# placed far from the rest of its gate's group stayed in it: in run 015 a tile register 50 um from its clone's other
# 12 registers took a 68 um leaf net, whose clock pin slew was 72.4 ps at TT against 60.
proc bisect_points {points limit span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect_points [lrange $sorted $half end] $limit $span]]
}

# Split each clock gate that clocks more than CLOCK_GATE_MAX_SINKS registers into clones, one for each group of
# nearby registers. A gate over a large spread of registers needs a deep tree of its own, and the tree builder pads
# every other branch to that depth.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)
set max_span [expr {$::env(CLOCK_GATE_MAX_SPAN) * [$block getDbUnitsPerMicron]}]
set split 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[[$gate getMaster] getName] ne [$gate_master getName]} {
    $gate swapMaster $gate_master
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y [llength $sinks]]
    lappend sinks $iterm
  }
  if {![llength $points]} continue
  set groups [bisect_points $points $max_sinks $max_span]
  if {[llength $groups] == 1} continue

  # Keep the first group on the gate and give each other group a clone with the same inputs, each gate at the
  # center of its group
  set group_index 0
  foreach group $groups {
    if {$group_index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$group_index"]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$group_index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $sinks [lindex $point 2]]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr group_index
  }
  incr split
}
puts "clock: gates are $::env(CLOCK_GATE_CELL), $split of them split into $clones more clones of at most $max_sinks registers\
  and $::env(CLOCK_GATE_MAX_SPAN) um across"

# Return the registers that a net reaches through buffers and inverters, forward to their data pins or back to the
# one that drives it
proc port_registers {net forward} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          set pin [expr {$forward ? "Y" : "A"}]
          lappend next [[$inst findITerm $pin] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Move each input's first register and each output's last register next to its pin when it lies farther than
# PORT_REGISTER_REACH. The global placer draws them toward their many loads inside, but a port path has only the
# share of the period that the budget leaves, and an input's path also carries the buffers of its hold.
set reach [expr {$::env(PORT_REGISTER_REACH) * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en} || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  foreach register [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) > $reach} {
      $register setLocation [expr {min($x, [$core xMax] - [[$register getMaster] getWidth])}] \
        [expr {min($y, [$core yMax] - [[$register getMaster] getHeight])}]
      incr moved
    }
  }
}
detailed_placement
puts "clock: moved $moved port registers next to their pins"
