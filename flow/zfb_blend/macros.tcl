# Flow row-store macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054

# Find the four row stores by master and stripe
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x21"} continue
  regexp {g_lane\W*([0-3])} [$inst getName] -> stripe
  set store($stripe) $inst
}
foreach stripe {0 1 2 3} {
  if {![info exists store($stripe)]} {
    utl::error FLW 932 "macros: no row store for stripe $stripe"
  }
}

# Place each store above the middle of its stripe's pins, a third of the way up, with its pins toward the middle of
# the partition, where the stripes' words are ordered and feathered
set width [expr {[[$store(0) getMaster] getWidth] / double($units)}]
set left [expr {[$core xMin] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set top [expr {[$core yMax] / double($units)}]
set y [expr {$bottom + round(($top - $bottom) / 3 / $row_height) * $row_height}]
# Stand each macro where the rows that its halo cuts end on both sides just past a pair of M5 straps (flow/common/
# pdn.tcl: VSS and VDD 0.12 um wide, 0.192 um apart, every 2.7 um, the first VSS strap's center PDN_M5_OFFSET from
# the core's left edge). A rail segment gets its vias to M5 only under a strap that lies wholly over it, so
# a row that ended just short of a pair hung up to 2.64 um past its last via, and the clock leaf buffer standing
# there dropped 4.51 mV on VSS in run 017 (0.645% against 0.5%). The macro and its two row halos span 7.51 um, and
# three strap periods less one pair leave 7.788 um, so a macro is moved by at most half a period to a site where
# both row ends lie within 0.28 um of a pair.
# The flow sources this file inside a procedure, so the procedure takes its geometry as arguments.
proc strap_aligned_x {ideal left width site_width} {
  set strap_pitch 2.7
  set strap_first [expr {[info exists ::env(PDN_M5_OFFSET)] ? $::env(PDN_M5_OFFSET) - 0.06 : 0.24}]
  set strap_pair 0.312
  set row_halo $::env(MACRO_ROWS_HALO_X)
  set first [expr {$left + $strap_first}]
  set best ""
  set n0 [expr {round(($ideal - $left) / $site_width)}]
  for {set step 0} {$step <= 60} {incr step} {
    foreach n [list [expr {$n0 - $step}] [expr {$n0 + $step}]] {
      set x [expr {$left + $n * $site_width}]
      # Row ends as the halo cuts them, on the site grid
      set row_end [expr {$left + floor(($x - $row_halo - $left) / $site_width + 1e-6) * $site_width}]
      set row_start [expr {$left + ceil(($x + $width + $row_halo - $left) / $site_width - 1e-6) * $site_width}]
      # The last pair wholly left of the row end, and the first pair wholly right of the row start
      set last [expr {$first + floor(($row_end - $strap_pair - $first) / $strap_pitch) * $strap_pitch}]
      set next [expr {$first + ceil(($row_start - $first) / $strap_pitch) * $strap_pitch}]
      if {$row_end - $last - $strap_pair <= 0.3 && $next - $row_start <= 0.3} {
        return $x
      }
    }
  }
  utl::error FLW 933 "macros: no site near [format %.3f $ideal] ends the rows next to a strap pair"
}

foreach stripe {0 1 2 3} orientation {MY MY R0 R0} {
  set sum 0
  set count 0
  foreach port [$block getBTerms] {
    if {![regexp "^r?(flow|warp)${stripe}_" [$port getName]]} continue
    set sum [expr {$sum + [[$port getBBox] xCenter]}]
    incr count
  }
  set center [expr {$sum / double($count) / $units}]
  set x [strap_aligned_x [expr {$center - $width / 2}] $left $width $site_width]
  place_macro -macro_name [$store($stripe) getName] -location [list $x $y] -orientation $orientation
  $store($stripe) setPlacementStatus FIRM
  set side($stripe) $orientation
  puts "macros: stripe $stripe [$store($stripe) getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Keep the 5 um on each macro's pin side free of logic, so that the hold buffers of its inputs find room next to
# the pins. The blockages are hard for global placement and repair, and the flow softens them before legalization,
# so that repair can still use them.
set halo 5.0
foreach stripe {0 1 2 3} {
  set box [$store($stripe) getBBox]
  if {$side($stripe) eq "MY"} {
    set from [$box xMax]
    set to [expr {[$box xMax] + round($halo * $units)}]
  } else {
    set from [expr {[$box xMin] - round($halo * $units)}]
    set to [$box xMin]
  }
  odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
}
puts "macros: $halo um halos on the pin sides"
