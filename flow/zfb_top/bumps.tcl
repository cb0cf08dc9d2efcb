# Bump map of the top level
read_db $::env(BUMP_DB)
set block [ord::get_db_block]

# Each supply has 16 um pads on a 50 um grid, the ground grid offset by half a pitch both ways
set pitch 50.0
set pad 16.0
set first(VDD) 25.0
set first(VSS) 50.0

# Take three feed points along each strap that passes under a pad
set along [list [expr {-0.375 * $pad}] 0.0 [expr {0.375 * $pad}]]

# Find the die and the notch from the outline's blockage
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
if { $notch == "" } {
  utl::error FLW 931 "No notch blockage in $::env(BUMP_DB)."
}
lassign $notch notch_x notch_y

# Collect the M9 straps of each supply
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M9" } {
        lappend straps($net_name) [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          {ord::dbu_to_microns $value}]
      }
    }
  }
  set straps($net_name) [lsort -real -index 0 $straps($net_name)]
  if { [llength $straps($net_name)] == 0 } {
    utl::error FLW 932 "$net_name has no M9 straps."
  }
}

# List the feed points under every pad whose centre lies over the L
set snippet "\[power\]\n"
foreach net_name {VDD VSS} {
  set points {}
  set pads 0
  for {set x $first($net_name)} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $first($net_name)} {$y < $height} {set y [expr {$y + $pitch}]} {
      if { $x > $notch_x && $y > $notch_y } {
        continue
      }
      set under 0
      foreach strap $straps($net_name) {
        lassign $strap x1 y1 x2 y2
        set middle [expr {($x1 + $x2) / 2}]
        if { abs($middle - $x) > $pad / 2 } {
          continue
        }
        foreach offset $along {
          set point [expr {$y + $offset}]
          if { $point >= $y1 && $point <= $y2 } {
            lappend points [format {["M9", %.3f, %.3f]} $middle $point]
            set under 1
          }
        }
      }
      if { !$under } {
        utl::error FLW 933 "No $net_name strap passes under the pad at ($x, $y) um."
      }
      incr pads
    }
  }
  puts "$net_name: $pads pads, [llength $points] feed points"
  append snippet "sources.$net_name = \[\n  [join $points ",\n  "],\n\]\n"
}

# Write the snippet
set out [open $::env(BUMP_TOML) w]
puts -nonewline $out $snippet
close $out
puts "Wrote $::env(BUMP_TOML)"
