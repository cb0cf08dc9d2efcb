# Ports of the top level
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set west_pitch 0.64
set south_pitch 0.096

# Find ports by prefix, in bit order
proc ports_with_prefix { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of ports along an edge, one pitch apart
proc place_port_row { names layer edge start step } {
  set position $start
  foreach name $names {
    if { $edge == "west" } {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# Check that every port of a group sits on its edge within its span
proc check_port_side { block names edge low high } {
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set placed [expr {[$bterm getFirstPinPlacementStatus] != "NONE"}]
    if { $edge == "west" } {
      set on_edge [expr {[$box xMin] == 0}]
      set along [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set on_edge [expr {[$box yMin] == 0}]
      set along [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if { !$placed || !$on_edge || $along < $low || $along > $high } {
      utl::error FLW 911 "Port $name is not on the $edge edge between $low and $high um."
    }
  }
}

# Group the ports by the edge span that they use
set spine_ports [ports_with_prefix $block {clk rst_n axil_aresetn scan_en}]
set upper_ports [concat \
  [ports_with_prefix $block {s_tele_*}] \
  [ports_with_prefix $block {s_axil_aw* s_axil_w* s_axil_b*}] \
  [ports_with_prefix $block {axil_phase}]]
set lower_ports [concat \
  [ports_with_prefix $block {s_wide_*}] \
  [ports_with_prefix $block {s_axil_ar* s_axil_r*}] \
  [ports_with_prefix $block {scan_in* scan_out*}]]
set south_ports [concat \
  [ports_with_prefix $block {m_fused_*}] \
  [ports_with_prefix $block {m_flow_*}]]

# Check that every port has a group
set grouped [concat $spine_ports $upper_ports $lower_ports $south_ports]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $grouped [$bterm getName]] < 0 } {
    utl::error FLW 912 "Port [$bterm getName] has no place on the outline."
  }
}

# Place clk and the resets on the west end of the spine, clk in the middle
set spine_middle [expr {($outline(spine_bottom) + $outline(spine_top)) / 2}]
place_port_row {axil_aresetn clk rst_n scan_en} M6 west [expr {$spine_middle - $west_pitch}] $west_pitch

# Place the tele stream and the AXI4-Lite writes up the west edge of tile 0
place_port_row $upper_ports M6 west [expr {$outline(spine_top) + $west_pitch}] $west_pitch

# Place the wide stream, the AXI4-Lite reads and scan down the west edge of tile 1
place_port_row $lower_ports M6 west [expr {$outline(spine_bottom) - $west_pitch}] -$west_pitch

# Place the outputs on the south edge below the channel between tiles 1 and 2
set channel_left [expr {[lindex $outline(u_tile2) 0] - $outline(channel)}]
set south_span [expr {([llength $south_ports] - 1) * $south_pitch}]
set south_start [expr {$channel_left + ($outline(channel) - $south_span) / 2}]
place_port_row $south_ports M5 south $south_start $south_pitch

# Check the sides
check_port_side $block $spine_ports west $outline(spine_bottom) $outline(spine_top)
check_port_side $block $upper_ports west $outline(spine_top) $outline(height)
check_port_side $block $lower_ports west 0 $outline(spine_bottom)
check_port_side $block $south_ports south $channel_left [expr {$channel_left + $outline(channel)}]
puts "Placed [llength $grouped] ports: [llength $spine_ports] on the spine,\
  [llength $upper_ports] by tile 0, [llength $lower_ports] by tile 1, [llength $south_ports] on the south edge"
