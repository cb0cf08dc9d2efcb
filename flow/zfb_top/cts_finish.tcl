# Own clock tree, tap balance and timing repair of the top level

set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]
set_propagated_clock [all_clocks]

# Return the instance pins that a net drives
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pull each branching buffer of the own trees to the mean of its loads, deepest first
# The tree builder lays out its levels over the bounding box of the top's registers, which is mostly partition,
# and legalizes the upper buffers into channels up to 80 um away from the spine. The registers along the spine then
# see about 100 ps of skew, and 15 to 20 ps with every branching buffer among its loads.
set own_buffer [$block findInst clkbuf_tap_top]
set own_net [[$own_buffer findITerm Y] getNet]
set roots [list $own_net]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      lappend roots [[sta::sta_to_db_pin $source] getNet]
    }
  }
}
set levels {}
set nets $roots
while {[llength $nets]} {
  set buffers {}
  foreach net $nets {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $inst
      }
    }
  }
  lappend levels $buffers
  set nets [lmap inst $buffers {[$inst findITerm Y] getNet}]
}
set moved 0
foreach buffers [lreverse $levels] {
  foreach inst $buffers {
    set loads [net_loads [[$inst findITerm Y] getNet]]
    set branching 0
    foreach iterm $loads {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set branching 1
      }
    }
    if {!$branching} continue
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
    incr moved
  }
}
detailed_placement
estimate_parasitics -placement
puts "htree: moved $moved branching buffers of the own trees to the mean of their loads"

# Balance the own registers on clk, the divider's among them
source [file join [file dirname [info script]] .. common clock_balance.tcl]

# Return the own tap, the single load of the own tap net
proc own_tap {net} {
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    utl::error FLW 954 "htree: [$net getName] drives [llength $loads] pins, not the one root of the own tree"
  }
  return [lindex $loads 0]
}

# Return the mean latency of the own port registers after the own tap at a corner, in ps
proc own_latency {tap port_pins corner} {
  estimate_parasitics -placement
  set tap_arrival [lindex [clock_arrivals [list [sta::find_pin [$tap getName]]] $corner] 0]
  return [expr {[lindex [arrival_summary [clock_arrivals $port_pins $corner]] 0] - $tap_arrival}]
}

# Add a buffer at the root of the own tree, between the own tap net and the pins that it drove
proc pad_own_root {net name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] $name]
  set below [odb::dbNet_create $block [regsub {^clkbuf_} $name clk_]]
  $below setSigType CLOCK
  foreach iterm [net_loads $net] {
    $iterm disconnect
    $iterm connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# Move the own tap buffer to the arm on the side of the own root, beside the root, so that the root sees about the
# slew it will have once the tap is padded
set root_x [lindex [pin_location [own_tap $own_net]] 0]
set side [expr {$root_x < $::htree(branch) ? "west" : "east"}]
place_tap $own_buffer $side $root_x
detailed_placement

# Pad the root of the own tree with buffers until its port registers arrive at the target latency after the tap at
# the slow corner. Buffers pad here rather than wire, so that the own tree scales between corners as the partitions'
# trees do. The partitions count the target from a clk port that the environment's BUFx2 drives, so the own tree
# takes that driver's delay, as it reaches the H-tree's root buffer from the clk port, off the target.
set driver_delay [lindex [clock_arrivals [list [get_pins clkbuf_htree_root/A]] $slow] 0]
set root_location [pin_location [own_tap $own_net]]
set target [expr {$::env(CLOCK_LATENCY_TARGET) - $driver_delay}]
set port_pins [port_register_clock_pins]
set latency [own_latency [own_tap $own_net] $port_pins $slow]
puts [format "htree: own port registers %.1f ps after the own tap at %s as built, target %.1f ps" $latency $slow \
  $target]
set step 20.0
set padded 0
while {$target - $latency > $step / 2 && $padded < 20} {
  pad_own_root $own_net clkbuf_top_root_$padded $root_location
  detailed_placement
  incr padded
  set previous $latency
  set latency [own_latency [own_tap $own_net] $port_pins $slow]
  set step [expr {max(1.0, $latency - $previous)}]
  puts [format "htree: %d root buffers, own port registers %.1f ps after the tap (%.1f ps a buffer)" $padded \
    $latency $step]
}

# Return the mean late arrival of some registers' clock pins on a clock at a corner, in ps. The early arrival of a
# divided clock takes the fast corner's delay through the divider when both corners are loaded, the late one does not.
proc late_mean {pins clock corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {[dict exists $times [list $clock $corner rise]]} {
      lappend arrivals [expr {[dict get $times [list $clock $corner rise]] * 1e12}]
    }
  }
  return [lindex [arrival_summary $arrivals] 0]
}

# Find the divider register behind the divided clock, and stand the cells between them beside it
set source [sta::sta_to_db_pin [lindex [get_property [get_clocks axil_clk] sources] 0]]
set divider [$source getInst]
set stage {}
while {![[$divider getMaster] isSequential]} {
  lappend stage $divider
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
lassign [$divider getLocation] x y
foreach inst $stage {
  set x [expr {$x + [[$divider getMaster] getWidth]}]
  $inst setLocation $x $y
}
detailed_placement

# Clock the divider from the net of its own tree's branch that brings it nearest DIVIDER_CLOCK_LEAD before the own
# port registers at the slow corner, and no earlier. The window of clk sinks reaches 40 ps before the common target,
# and each picosecond that the divider leads by comes off the axil_clk registers' insertion: on its leaf they came
# about 200 ps after the own port registers, against at most 715 ps from the port for them.
set divider_pin [sta::sta_to_db_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "is_register_clock == 1"]]
set candidates {}
set net [$divider_pin getNet]
while {$net ne "NULL" && $net ne $own_net} {
  lappend candidates $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
}
# Only a leaf net, one whose other loads are all registers, qualifies: on the branch net clknet_3_3_0_clk_tap_top,
# which ran 92 um to 14 loads, the divider's clock pin came at 64.6 ps of slew at SS on the routed top and at 60.7 ps
# at TT in sign-off, over the 60 ps limit for clock pins (run 023), where its leaf costs the axil_clk registers about
# 33 ps of the 715 ps that they may take (622.9 ps at SS in run 023).
proc leaf_net {net pin} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin || [$iterm getIoType] ne "INPUT"} continue
    if {![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}
set port_mean [late_mean $port_pins clk $slow]
set best [lindex $candidates 0]
foreach net $candidates {
  $divider_pin disconnect
  $divider_pin connect $net
  set lead [expr {$port_mean - [late_mean [list [sta::find_pin [$divider_pin getName]]] clk $slow]}]
  set leaf [leaf_net $net $divider_pin]
  puts [format "htree: divider on %s, %.1f ps before the own port registers at %s%s" [$net getName] $lead $slow \
    [expr {$leaf ? ", a leaf" : ""}]]
  if {$lead <= $::env(DIVIDER_CLOCK_LEAD) && $leaf} {
    set best $net
  }
}
$divider_pin disconnect
$divider_pin connect $best
set divided_pins [all_registers -clock_pins -clock axil_clk]
set offset [expr {[late_mean $divided_pins axil_clk $slow] - $port_mean}]
puts [format "htree: %s clocked from %s, divided clock registers %+.1f ps from the own port registers at %s" \
  [$divider getName] [$best getName] $offset $slow]

# Pad the own tap with wire on its arm
set own_tap [own_tap $own_net]
pad_with_wire $own_buffer $own_tap $side $slow $root_x $::htree(end,$side)

# Pad the near partition taps again, since the own tap buffer moved on the arms
foreach tap $::htree(near_taps) {
  lassign $tap buffer iterm side
  lassign [pin_location $iterm] x y
  pad_with_wire $buffer $iterm $side $slow $x $::htree(end,$side)
}
detailed_placement

# Connect the new buffers' supplies and keep the resizer off the H-tree
global_connect
foreach inst $::htree(buffers) {
  set_dont_touch [get_cells [$inst getName]]
  foreach pin {A Y} {
    set_dont_touch [get_nets [[[$inst findITerm $pin] getNet] getName]]
  }
}
estimate_parasitics -placement

# Read the constraints again now that the tree stands, so that every port delay counts from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give axil_clk each corner's own latency and the common-path credit, which a two-corner session mixes and drops
# (flow/common/corner_timing.tcl); without it the divided clock's paths read false hold misses of up to 176 ps at FF
# and the repair spent itself on them (run 016)
source [file join [file dirname [info script]] .. common corner_timing.tcl]

# Repair setup at SS and hold at both corners
repair_timing_helper
set_corner_timing

# Pad the divider's toggle-to-phase path with delay cells until its hold has DIVIDER_HOLD_MARGIN to spare at both
# corners. The toggle register is clocked from a pad buffer at the own tree's root, about 300 ps before the phase
# register's leaf of the own tree (a choice that aligns axil_clk with the own port registers), so the path needs
# that much data delay; repair_timing stopped 103 ps short on it (run 016: -78.0 ps at SS, -85.8 ps at FF at
# sign-off). Both registers are on clk, so this path reads the same in the two-corner session as one corner a
# session. The cells are named divider_hold_<N>, which the hold-buffer share counts.
set phase_d [get_pins "u_clock_divider.phase\$_DFF_PN0_/D"]
lassign [[sta::sta_to_db_pin $phase_d] getAvgXY] found phase_x phase_y
set pads 0
estimate_parasitics -placement
while {[get_property $phase_d slack_min] < $::env(DIVIDER_HOLD_MARGIN) && $pads < 12} {
  insert_buffer -buffer_cell $::env(DIVIDER_HOLD_CELL) -load_pins [list $phase_d] \
    -location [list [ord::dbu_to_microns $phase_x] [ord::dbu_to_microns $phase_y]] \
    -buffer_name divider_hold_$pads -net_name divider_hold_net_$pads
  incr pads
  estimate_parasitics -placement
  puts [format "htree: divider phase/D padded with %d %s, hold slack %.1f ps, setup slack %.1f ps" $pads \
    $::env(DIVIDER_HOLD_CELL) [get_property $phase_d slack_min] [get_property $phase_d slack_max]]
}
if {[get_property $phase_d slack_min] < $::env(DIVIDER_HOLD_MARGIN)} {
  utl::error FLW 955 "htree: the divider's phase register misses hold after $pads delay cells"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the taps, the own latency and the slack at each corner
set taps [concat $::htree(far_taps) [lmap tap $::htree(near_taps) {lindex $tap 1}] [list $own_tap]]
foreach corner $::env(CORNERS) {
  set arrivals [tap_arrivals $taps $corner]
  lassign [arrival_summary $arrivals] mean low high
  puts [format "htree: at %s the six taps arrive from %.1f to %.1f ps, spread %.1f ps, own port registers %.1f ps\
    after the own tap" $corner $low $high [expr {$high - $low}] [own_latency $own_tap $port_pins $corner]]
  puts [format "htree: after repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Drop the divided clock's correction before the stage writes its constraints
clear_corner_timing
