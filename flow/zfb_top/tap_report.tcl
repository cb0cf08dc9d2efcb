# Clock tap report of the top level

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] .. common clock_latency.tcl]

# Load one corner's libraries, the database and the constraints with the tree built
foreach liberty $::env(TAP_LIBS) {
  read_liberty $liberty
}
read_db $::env(TAP_DB)
set ::clock_tree_built 1
read_sdc $::env(TAP_SDC)
set_propagated_clock [all_clocks]
set corner [sta::cmd_scene]
puts "taps: $::env(TAP_DB) at $::env(TAP_CORNER)"

# Read the extracted parasitics of a routed database, or estimate the wires from the placement, clock wires as M6
# and M7 as when the tree was built
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
  read_spef $::env(TAP_SPEF)
  puts "taps: parasitics from $::env(TAP_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  puts "taps: parasitics estimated from the placement"
}

# Find the taps, each the one pin that a tap buffer drives
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_tap_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 961 "taps: [$inst getName] drives [llength $loads] pins, not one tap"
  }
  lappend taps [lindex $loads 0]
}
if {[llength $taps] != 6} {
  utl::error FLW 962 "taps: found [llength $taps] taps, not the five partitions' clk pins and the own tree's root"
}

# Return a micron figure of database units
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# List the tree's buffers and the span of the pins on each net they drive
set lines {}
lappend lines [format "%-20s %-22s %9s %9s %-18s %9s" buffer cell "x/um" "y/um" "drives" "span/um"]
set names {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_htree_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set box [$net getTermBBox]
  lassign [$inst getLocation] x y
  lappend lines [format "%-20s %-22s %9.3f %9.3f %-18s %9.1f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [$net getName] [microns [expr {[$box dx] + [$box dy]}]]]
}
lappend lines ""

# Report the arrival and slew at each tap
lappend lines [format "%-24s %-16s %12s %10s" tap "tap buffer" "arrival/ps" "slew/ps"]
set arrivals [clock_arrivals [lmap iterm $taps {sta::find_pin [$iterm getName]}] $corner]
if {[llength $arrivals] != 6} {
  utl::error FLW 963 "taps: only [llength $arrivals] of the six taps have a clk arrival"
}
foreach iterm $taps arrival $arrivals {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
  lappend lines [format "%-24s %-16s %12.1f %10.1f" [$iterm getName] [$driver getName] $arrival $slew]
}
lassign [arrival_summary $arrivals] mean low high
set spread [expr {$high - $low}]
lappend lines [format "spread of the six taps at %s: %.1f ps (from %.1f to %.1f ps, mean %.1f ps)" \
  $::env(TAP_CORNER) $spread $low $high $mean]
lappend lines ""

# Report the own registers' arrivals, and their latency after the own tap
set own_tap [lindex $taps [lsearch -exact [lmap iterm $taps {[[[$iterm getNet] getFirstOutput] getInst] getName}] \
  clkbuf_tap_top]]
set own_arrival [lindex [clock_arrivals [list [sta::find_pin [$own_tap getName]]] $corner] 0]
lappend lines [format "%-24s %6s %10s %10s %10s %16s" "own registers on clk" count "mean/ps" "min/ps" "max/ps" \
  "mean after tap"]
foreach {label pins} [list "port registers" [port_register_clock_pins] "all registers" [register_clock_pins]] {
  lassign [arrival_summary [clock_arrivals $pins $corner]] register_mean register_low register_high count
  lappend lines [format "%-24s %6d %10.1f %10.1f %10.1f %16.1f" $label $count $register_mean $register_low \
    $register_high [expr {$register_mean - $own_arrival}]]
  if {$label eq "port registers"} {
    set port_mean $register_mean
  }
}

# Report the registers behind the divider
set divided {}
foreach pin [all_registers -clock_pins -clock axil_clk] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $times axil_clk $corner]} {
    lappend divided [expr {[dict get $times axil_clk $corner] * 1e12}]
  }
}
lassign [arrival_summary $divided] divided_mean divided_low divided_high divided_count
lappend lines [format "%-24s %6d %10.1f %10.1f %10.1f" "registers on axil_clk" $divided_count $divided_mean \
  $divided_low $divided_high]
lappend lines [format "registers on axil_clk arrive %+.1f ps from the own port registers" \
  [expr {$divided_mean - $port_mean}]]
lappend lines ""

# Report the slack at this corner
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at %s" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] $::env(TAP_CORNER)]

# Write the report
file mkdir [file dirname $::env(TAP_REPORT)]
set out [open $::env(TAP_REPORT) w]
foreach line $lines {
  puts "taps: $line"
  puts $out $line
}
close $out
puts "taps: written to $::env(TAP_REPORT)"

# Hold the spread to its limit where one is given
if {[info exists ::env(TAP_SPREAD_LIMIT)] && $::env(TAP_SPREAD_LIMIT) ne "" && $spread > $::env(TAP_SPREAD_LIMIT)} {
  utl::error FLW 964 [format "taps: spread %.1f ps at %s is over the %s ps limit" $spread $::env(TAP_CORNER) \
    $::env(TAP_SPREAD_LIMIT)]
}
