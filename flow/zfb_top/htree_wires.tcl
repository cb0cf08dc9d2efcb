# Routed lengths of the H-tree's nets by layer, for htree_route.tcl and grt_repair.tcl

# Return a net's routed wire length per layer, in database units, as a dict
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
      if {$op == $odb::dbWireDecoder_JUNCTION} {
        set previous [lrange [$decoder getPoint] 0 1]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
          abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Report each tree net's routed length on the tree's layers and below them against the span of its pins, and return
# the length below them in microns over all tree nets
proc report_tree_wires {nets label} {
  set below_all 0
  foreach net $nets {
    set upper 0
    set below 0
    dict for {layer length} [wire_lengths $net] {
      if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] >= 6} {
        set upper [expr {$upper + $length}]
      } else {
        set below [expr {$below + $length}]
      }
    }
    set box [$net getTermBBox]
    puts [format "htree_route: %s %-20s %6.1f um on M6 and M7, %5.1f um below, for a %6.1f um span" $label \
      [$net getName] [ord::dbu_to_microns $upper] [ord::dbu_to_microns $below] \
      [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
    set below_all [expr {$below_all + $below}]
  }
  return [ord::dbu_to_microns $below_all]
}
