# Shield the H-tree's routed wires from the detailed router
#
# The H-tree is routed alone before the signal route (htree_route.tcl), on 0.16 um wires of a non-default rule. The
# detailed router keeps a net's existing wires, but it reads them at the layer's default width: run 023b's signal
# route and routed ECO ran 101 shorts and 96 spacing markers on M6 into the tree's wires, which sign-off found and
# the router's own checker did not (run 021's ECO did the same). So while the router runs, each tree net is made a
# special net whose special wires draw its routed wires at their true width, with its vias; the router then routes
# every other net round those shapes, as round the power grid, and leaves the tree alone. The special wires are taken
# off and the nets made regular again after each detailed route, so that timing, extraction and the written views
# see them as the ordinary nets that they are. Sourcing this file wraps the command detailed_route so. The flow does
# not use it yet: in run 023c the signal route reached 0 violations with it, and the session then crashed on the
# router's access points (signal 11 in odb::dbAccessPoint), once writing the database and once destroying them.

namespace eval htree_shield {
  variable pattern {^clk_(htree|tap)_}
}

# Return the tree's nets
proc htree_shield::tree_nets {} {
  variable pattern
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp $pattern [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Return the width of a net's wires on a layer: its non-default rule's where it has one, else the layer's
proc htree_shield::wire_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Draw a net's routed wires and vias as special wires, and return the number of shapes
proc htree_shield::draw {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 963 "htree_shield: the tree net [$net getName] has no wire to shield"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set layer NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
      if {$op == $odb::dbWireDecoder_JUNCTION} {
        set previous [lrange [$decoder getPoint] 0 1]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        set half [expr {[wire_width $net $layer] / 2}]
        lassign $previous x1 y1
        lassign $point x2 y2
        set left [expr {min($x1, $x2) - $half}]
        set right [expr {max($x1, $x2) + $half}]
        set bottom [expr {min($y1, $y2) - $half}]
        set top [expr {max($y1, $y2) + $half}]
        odb::dbSBox_create $swire $layer $left $bottom $right $top NONE
        incr shapes
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$previous eq {}} {
        utl::error FLW 964 "htree_shield: a via without a point on [$net getName]"
      }
      lassign $previous x y
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
      }
      incr shapes
      set layer [$decoder getLayer]
    }
  }
  return $shapes
}

# Make the tree's nets special, with their wires drawn as special wires, their own wires detached and without
# global-route guides
proc htree_shield::on {} {
  variable saved
  set saved [dict create]
  set nets 0
  set shapes 0
  foreach net [tree_nets] {
    if {[$net isSpecial]} continue
    incr shapes [draw $net]
    # The router writes no wire back for a special net: run 023c's first signal route with the shield left the
    # tree's nets without wires (FLW-0965). So each net's wire is detached from it while the router runs, and
    # attached again after.
    set wire [$net getWire]
    $wire detach
    dict set saved [$net getName] $wire
    # The router reads the global route's guides of every net, and stops on a special net's (DRT-0218)
    $net clearGuides
    $net setSpecial
    incr nets
  }
  puts "htree_shield: $nets tree nets shielded from the detailed router by $shapes special shapes"
}

# Take the special wires off, make the tree's nets regular again and attach their own wires again
proc htree_shield::off {} {
  variable saved
  set nets 0
  foreach net [tree_nets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {![dict exists $saved [$net getName]]} {
      utl::error FLW 965 "htree_shield: the tree net [$net getName] was special without a saved wire"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [dict get $saved [$net getName]] attach $net
    incr nets
  }
  # The router's pin access leaves access points on the special nets' pins; run 023c's signal route, at 0 violations,
  # then crashed while writing them (odb::operator<< for _dbAccessPoint, signal 11). Every access point is dropped
  # here: the next detailed route computes its own again.
  set points 0
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "htree_shield: $nets tree nets regular again, with their own wires; $points access points dropped"
}

# Wrap detailed_route once
if {[info commands ::htree_shield::detailed_route] eq ""} {
  rename ::detailed_route ::htree_shield::detailed_route
  proc ::detailed_route {args} {
    htree_shield::on
    set failed [catch {uplevel 1 [list ::htree_shield::detailed_route {*}$args]} result options]
    htree_shield::off
    return -options $options $result
  }
  puts "htree_shield: detailed_route shields the H-tree"
}
