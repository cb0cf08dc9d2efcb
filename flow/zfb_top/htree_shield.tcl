# Shield the H-tree's routed wires from the detailed router
#
# The H-tree is routed alone before the signal route (htree_route.tcl), on 0.16 um wires of a non-default rule. The
# detailed router keeps a net's existing wires, but it reads them at the layer's default width: run 023b's signal
# route and routed ECO ran 101 shorts and 96 spacing markers on M6 into the tree's wires, which sign-off found and
# the router's own checker did not (run 021's ECO did the same).
#
# So while the router runs, the tree is taken out of its sight and drawn back as routing blockages: each tree net's
# wire is detached and its pins disconnected, so that the router has nothing of it to route, and every wire segment
# and via of it becomes a blockage on its layer at the true width, which the router keeps its spacing from, as from
# any blockage. After the route the blockages go, and the nets get their pins and their own wires back, so timing,
# extraction and the written views see them as they were. Sourcing this file wraps the command detailed_route so.
#
# Run 023c's first shield made the tree's nets special and drew their wires as special wires; the route reached
# 0 violations, and the session then crashed twice in odb on the router's access points (signal 11, once writing
# the database and once destroying them). The nets are kept regular here.

namespace eval htree_shield {
  variable pattern {^clk_(htree|tap)_}
  variable drop_access_points 1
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

# Make a blockage and keep it
proc htree_shield::obstruct {layer x1 y1 x2 y2} {
  variable blockages
  lappend blockages [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
}

# Block one via's shapes at a point, and return the number of blockages
proc htree_shield::block_via {via x y} {
  set count 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    obstruct $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    incr count
  }
  return $count
}

# Block a net's routed wire segments and vias at their true size, and return the number of blockages
proc htree_shield::block {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 963 "htree_shield: the tree net [$net getName] has no wire to shield"
  }
  # The decoder does not give a patch rectangle's offsets from its point (getRect takes output arguments, which the
  # Tcl interface cannot pass), so they are read from the wire's encoding: a patch is the opcode 14 (RECT) and its
  # offsets are its own and the next three entries' data, in the order in which the decoder meets the patches.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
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
        # A segment with the default end extension of half its width at each end
        set half [expr {[wire_width $net $layer] / 2}]
        lassign $previous x1 y1
        lassign $point x2 y2
        obstruct $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
        incr count
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$previous eq {}} {
        utl::error FLW 964 "htree_shield: a via without a point on [$net getName]"
      }
      lassign $previous x y
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        incr count [block_via [$decoder getTechVia] $x $y]
      } else {
        incr count [block_via [$decoder getVia] $x $y]
      }
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$previous eq {} || [llength $patches] == 0} {
        utl::error FLW 966 "htree_shield: a patch of [$net getName] without a point or offsets"
      }
      lassign $previous x y
      lassign [lindex $patches 0] dx1 dy1 dx2 dy2
      set patches [lrange $patches 1 end]
      obstruct [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
      incr count
    }
  }
  if {[llength $patches] != 0} {
    utl::error FLW 969 "htree_shield: [llength $patches] patches of [$net getName] not decoded"
  }
  return $count
}

# Take the tree's nets out of the router's sight and block their shapes
proc htree_shield::on {} {
  variable saved
  variable blockages
  variable marks
  set block [ord::get_db_block]
  set saved {}
  set blockages {}
  set marks [dict create]
  set nets 0
  set shapes 0
  foreach net [tree_nets] {
    incr shapes [block $net]
    set net_dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set wire [$net getWire]
    $wire detach
    # The tree's buffers and nets are dont_touch, which forbids taking their pins off; the mark is lifted for that
    # and set again with the pins (off below)
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      if {![dict exists $marks [$inst getName]]} {
        dict set marks [$inst getName] [$inst isDoNotTouch]
      }
      $inst setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if {[llength [$net getBTerms]] != 0} {
      utl::error FLW 967 "htree_shield: the tree net [$net getName] has a port, which the shield does not take off"
    }
    # The global route's guides of a net that the router has nothing to route
    $net clearGuides
    lappend saved [list [$net getName] $wire $pins $net_dont_touch]
    incr nets
  }
  if {[llength $blockages] != $shapes} {
    utl::error FLW 968 "htree_shield: [llength $blockages] new blockages for $shapes shapes"
  }
  # A full detailed route computes its pin access again and writes its access points over those in the database;
  # where a pin on a net that it did not route (a special net) still had one, its writer crashed (signal 11 in
  # dbITerm::setAccessPoint, seen on a small design routed with its other nets set aside), so for the signal route
  # the old ones go first. A caller that routes only some nets again can keep them (drop_access_points 0); the top's
  # routed ECO, which tried both, does not use the shield (route_eco.tcl).
  set points 0
  if {$htree_shield::drop_access_points} {
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
      incr points
    }
  }
  puts "htree_shield: $nets tree nets taken off and shielded from the detailed router by $shapes blockages;\
    $points old access points dropped"
}

# Take the blockages off and give the tree's nets their pins and own wires back
proc htree_shield::off {} {
  variable saved
  variable blockages
  variable marks
  set block [ord::get_db_block]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set nets 0
  foreach entry $saved {
    lassign $entry name wire pins net_dont_touch
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 965 "htree_shield: the router gave the shielded tree net $name a wire"
    }
    foreach pin $pins {
      lassign $pin inst_name term_name
      [[$block findInst $inst_name] findITerm $term_name] connect $net
    }
    $net setDoNotTouch $net_dont_touch
    $wire attach $net
    incr nets
  }
  # A buffer sits on two tree nets, so the marks are set again once every pin is back
  dict for {inst_name dont_touch} $marks {
    [$block findInst $inst_name] setDoNotTouch $dont_touch
  }
  puts "htree_shield: $nets tree nets back with their pins and wires, [llength $blockages] blockages taken off"
  variable marks
  set saved {}
  set blockages {}
  set marks [dict create]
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
