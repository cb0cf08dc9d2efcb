# Scan chain stitching in placement order

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Put chain n on scan_in and scan_out bit n + SCAN_PORT_OFFSET, as the top's chains on bits 10 and 11 need
set port_offset 0
if {[info exists ::env(SCAN_PORT_OFFSET)]} {
  set port_offset $::env(SCAN_PORT_OFFSET)
}

# Collect the scan flops with their placed centers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 911 "scan: [llength $flops] scan flops for $chain_count chains"
}

# Split the flops into chains. With SCAN_CHAIN_CLOCKS naming one clock for each chain, as the top's clk and
# axil_clk chains need, a chain takes the flops of its clock. Otherwise the chains are of equal length, west to
# east by x.
set flops [lsort -integer -index 1 $flops]
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
  if {[llength $chain_clocks] != $chain_count} {
    utl::error FLW 913 "scan: SCAN_CHAIN_CLOCKS names [llength $chain_clocks] clocks for $chain_count chains"
  }
  foreach flop $flops {
    set clocks [get_property [sta::find_pin "[[lindex $flop 0] getName]/CLK"] clocks]
    set chain [lsearch -exact $chain_clocks [get_full_name [lindex $clocks 0]]]
    if {$chain < 0} {
      utl::error FLW 914 "scan: [[lindex $flop 0] getName] is on no clock of SCAN_CHAIN_CLOCKS"
    }
    lappend chain_members($chain) $flop
  }
} else {
  set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_members($chain) [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
}
set column_width [expr {6 * [$block getDbUnitsPerMicron]}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $chain_members($chain)
  if {![llength $members]} {
    utl::error FLW 915 "scan: chain $chain has no flops"
  }

  # Order the chain in columns about 6 um wide, up one column and down the next, so that it starts and ends near
  # the pin edge
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width)))}]
  set width [expr {max(1.0, double($east - $west + 1) / $columns)}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set column [expr {min($columns - 1, int(($x - $west) / $width))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # Start at the end nearer to scan_in
  set port [expr {$chain + $port_offset}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_box [$scan_in getBBox]
  if {abs([$port_box xMin] - $east) < abs([$port_box xMin] - $west)} {
    set order [lreverse $order]
  }

  # End the chain on the flop with a synchronous reset nearest to its end where SCAN_CHAIN_END_RESET is set.
  # Synthesis names such flops $_SDFF_*_ or, with an enable below the reset, $_SDFFE_*_; in $_SDFFCE_*_ the
  # reset waits for the enable. A data register without reset at the end would leave scan_out unknown after
  # reset in the functional mode.
  if {[info exists ::env(SCAN_CHAIN_END_RESET)] && $::env(SCAN_CHAIN_END_RESET)} {
    set end_box [[lindex $order end] getBBox]
    set best -1
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {![string match {*$_SDFF_*} [$inst getName]] && ![string match {*$_SDFFE_*} [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$end_box xMin]) + abs([$box yMin] - [$end_box yMin])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 916 "scan: chain $chain has no flop with a synchronous reset to end on"
    }
    set last [lindex $order $best]
    set order [concat [lreplace $order $best $best] [list $last]]
    puts [format "scan: chain %d ends on %s, %.1f um from the last flop in placement order" $chain [$last getName] \
      [ord::dbu_to_microns $best_distance]]
  }

  # Feed the first flop from scan_in
  set scan_in_net [$scan_in getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $scan_in_net
  }

  # Buffer scan_in where SCAN_IN_BUFFERED is set. Sign-off wants a buffer between every switching port and its
  # logic, and a chain whose first flop sits near its port got none from the repair.
  set first_input [[lindex $order 0] findITerm SI]
  if {[info exists ::env(SCAN_IN_BUFFERED)] && $::env(SCAN_IN_BUFFERED)} {
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect $scan_in_net
    [$in_buffer findITerm Y] connect $buffered_net
    set first_box [[lindex $order 0] getBBox]
    $in_buffer setLocation [$first_box xMin] [$first_box yMin]
    $in_buffer setPlacementStatus PLACED
    set scan_in_net $buffered_net
  }
  $first_input connect $scan_in_net

  # Feed each flop from the QN of the one before, which inverts the data at every stage
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[lindex $order [expr {$index - 1}]] findITerm QN]
    set link [$previous getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${chain}_$index"]
      $previous connect $link
    }
    [[lindex $order $index] findITerm SI] connect $link
  }

  # Remove the tie cell that held scan_out low, with any port buffer behind it
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set net $port_net
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set driver_master [[$driver getMaster] getName]
    set upstream "NULL"
    if {[string match BUF* $driver_master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match TIELO* $driver_master]} {
      utl::error FLW 912 "scan: scan_out\[$port\] is driven by $driver_master [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $upstream
  }

  set last [lindex $order end]
  set last_net [[$last findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_link_${chain}_end"]
    [$last findITerm QN] connect $last_net
  }
  # Gate scan_out with scan_en where SCAN_OUT_GATED is set. A chain on the divided clock ends on a flop that its
  # clock, standing still in reset, never resets, and scan_out stayed unknown through reset (run 020).
  if {[info exists ::env(SCAN_OUT_GATED)] && $::env(SCAN_OUT_GATED)} {
    set buffer [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm B] connect $scan_enable_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last_net
  }
  [$buffer findITerm Y] connect $port_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [llength $order] flops in $columns columns, from scan_in\[$port\] to scan_out\[$port\]"
}
