# Pin placement on the south edge

# Spread the ports evenly on M5 tracks between two x positions in um, in the order given, with bus bits in index
# order. The pins stand on the die's south edge, below the core, so the M5 straps of the grid never reach them.
proc place_south_pins {patterns from_x to_x} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports $pattern]
    if {![llength $matched]} {
      utl::error FLW 921 "pins: no port matches $pattern"
    }
    set names {}
    foreach port $matched {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  set count [llength $ports]
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {($to_x - $from_x) / max(1, $count - 1)}]
  if {$count > 1 && $step < 2 * $track_pitch} {
    utl::error FLW 922 "pins: $count pins don't fit between $from_x and $to_x um at two M5 tracks each"
  }
  set index 0
  foreach port $ports {
    set x [expr {$from_x + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
  puts "pins: placed $count pins from [format %.2f $from_x] to [format %.2f $to_x] um"
}
