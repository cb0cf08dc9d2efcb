# Route the H-tree alone, on M6 and M7, before the signal route
#
# In run 022's top on the final views, the global router kept the tree's arms on M6 and M7, but the detailed router,
# routing every net at once, left the guides round the crowd of the spine: the west arm came out with 96.1 um on M6,
# 15.0 on M7 and 108.7 um on M2 to M5 in short jogs, where a minimum-width M2 wire has many times the resistance of
# the tree's 0.16 um M6 wire, and the tap nets of the blend and tile 2, which the global router counts as leaf nets,
# were routed on M2 to M5 as well. The own tap then came 139 ps after its arm buffer at FF, the top's registers came
# over 100 ps after the partitions' port registers at FF, and hold missed by up to 56.9 ps on 639 endpoints.
#
# So the tree's nets are routed first, with every other net set aside (marked special, which both routers skip), on
# M6 and M7 alone, leaf tap nets included. The taps are balanced on that route (below). The detailed router then
# routes the tree among the fixed cells and the power grid only, and the wires stay in the database: the signal
# route that follows keeps a net's existing wires and routes the other nets round them. This runs in a session of
# its own at the end of the clock tree stage and writes the tree stage's database again, because in the global
# route's own session the repair after the signal route stopped with EST-0104 (inconsistent parasitics state).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common clock_latency.tcl]
source [file join [file dirname [info script]] htree_wires.tcl]
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set tree_pattern {^clk_(htree|tap)_}

# Set every other routable net aside
set tree_nets {}
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[regexp $tree_pattern [$net getName]]} {
    lappend tree_nets $net
  } else {
    $net setSpecial
    lappend aside $net
  }
}
if {[llength $tree_nets] == 0} {
  utl::error FLW 960 "htree_route: no net matches $tree_pattern"
}
puts "htree_route: [llength $tree_nets] tree nets routed alone, [llength $aside] nets set aside"

# Global route on the tree's layers
# The global router gives the tap nets, which end at the partitions' clock pins, the signal layers, and with the
# signal layers set to M6 and M7 alone it left the pins' via stacks out of the guides, so that the detailed router
# found no path from a buffer's pin up to the tree (DRT-0255). So the layers from MIN_ROUTING_LAYER up to the one
# below MIN_CLK_ROUTING_LAYER keep no capacity for this route, which leaves them to the pins' via stacks, and get
# their capacity back after it.
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set tree_lowest [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set adjustments {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level < $tree_lowest} {
    dict set adjustments [$layer getName] [$layer getLayerAdjustment]
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
}
puts "htree_route: no capacity on [dict keys $adjustments] for the tree's global route"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_htree.rpt

# Balance the taps on the tree's route
# Each tap that arrives more than HTREE_ROUTE_TOLERANCE before the latest one at the slow corner gets the weaker
# or slower buffer, no wider than its own, that brings it closest to the latest without passing it, as long as its
# pin sees no more than HTREE_TAP_MAX_SLEW; then the same for the repeater before it, where that drives the tap
# buffer alone. A narrower master needs no new placement, and the incremental route takes its pins. The tree's nets
# are timed at the wide wire's figures on M6 and M7 (HTREE_WIRE_RES, HTREE_WIRE_CAP).
set slow [lindex $::env(CORNERS) 0]
set_propagated_clock [all_clocks]
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -resistance $::env(HTREE_WIRE_RES) -capacitance $::env(HTREE_WIRE_CAP)
}
estimate_parasitics -global_routing
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_tap_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend taps [list $inst [sta::find_pin [$iterm getName]]]
    }
  }
}

# Report the taps' arrivals at a corner and return them
proc tap_report {taps corner} {
  set arrivals [clock_arrivals [lmap tap $taps {lindex $tap 1}] $corner]
  foreach tap $taps arrival $arrivals {
    puts [format "htree_route: at %s %-22s %-24s %6.1f ps" $corner [get_full_name [lindex $tap 1]] \
      [[[lindex $tap 0] getMaster] getName] $arrival]
  }
  lassign [arrival_summary $arrivals] mean low high
  puts [format "htree_route: at %s the %d taps arrive from %.1f to %.1f ps, spread %.1f ps" $corner [llength $taps] \
    $low $high [expr {$high - $low}]]
  return $arrivals
}

# Collect the buffers that a tap may take
set candidates {}
foreach size {12f 10 8 6f 4f 3 2} {
  foreach threshold {SL L R} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
    if {$master ne "NULL"} {
      lappend candidates $master
    }
  }
}

# Return the buffers that set a tap's arrival alone: its tap buffer and, where the tap buffer's driver drives
# nothing else, that repeater too
proc tap_knobs {inst} {
  set knobs [list $inst]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set repeater [$driver getInst]
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 1 && [string match clkbuf_htree_* [$repeater getName]]} {
      lappend knobs $repeater
    }
  }
  return $knobs
}

# Return a tap's arrival at the slow corner on a route that takes in the buffers swapped since the last call
proc routed_arrival {pin} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set arrival [lindex [clock_arrivals [list $pin] [lindex $::env(CORNERS) 0]] 0]
  global_route -start_incremental
  return $arrival
}

# Swap in two rounds, since each round's new route moves the latest tap a little
global_route -start_incremental
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [lmap tap $taps {routed_arrival [lindex $tap 1]}]
  tap_report $taps $slow
  set latest [tcl::mathfunc::max {*}$arrivals]
  set swapped 0
  foreach tap $taps arrival $arrivals {
    lassign $tap inst pin
    if {$latest - $arrival <= $::env(HTREE_ROUTE_TOLERANCE)} continue
    set best_arrival $arrival
    foreach knob [tap_knobs $inst] {
      set own [$knob getMaster]
      $knob setDoNotTouch 0
      set best $own
      foreach master $candidates {
        if {[$master getWidth] > [$own getWidth] || $master eq $own} continue
        $knob swapMaster $master
        set trial [routed_arrival $pin]
        set slew [get_property $pin slew_max]
        if {$trial <= $latest && $trial > $best_arrival && $slew <= $::env(HTREE_TAP_MAX_SLEW)} {
          set best $master
          set best_arrival $trial
        }
      }
      $knob swapMaster $best
      $knob setDoNotTouch 1
      if {$best ne $own} {
        puts [format "htree_route: round %d, %s %s to %s, %s at %.1f ps" $round [$knob getName] [$own getName] \
          [$best getName] [get_full_name $pin] $best_arrival]
        incr swapped
      }
      if {$latest - $best_arrival <= $::env(HTREE_ROUTE_TOLERANCE)} break
    }
  }
  if {!$swapped} break
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_htree_balanced.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  tap_report $taps $corner
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Detailed route of the tree alone, with the flow's router settings, to no violation
set arguments [list -output_drc $::env(REPORTS_DIR)/5_htree_route_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$arguments
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 961 "htree_route: the tree's detailed route left $violations violations"
}
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 962 "htree_route: the tree net [$net getName] has no wire after its detailed route"
  }
}
set below [report_tree_wires $tree_nets routed]
puts [format "htree_route: the tree's nets have %.1f um of wire below M6 in all, in their pins' via stacks" $below]

# Bring the other nets back for the signal route, with the lower layers' capacity, and keep the tree's wires
dict for {name adjustment} $adjustments {
  set_global_routing_layer_adjustment $name $adjustment
}
foreach net $aside {
  $net clearSpecial
}
puts "htree_route: [llength $aside] nets back for the signal route"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
puts "htree_route: written"
