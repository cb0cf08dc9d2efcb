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
foreach stripe {0 1 2 3} orientation {MY MY R0 R0} {
  set sum 0
  set count 0
  foreach port [$block getBTerms] {
    if {![regexp "^r?(flow|warp)${stripe}_" [$port getName]]} continue
    set sum [expr {$sum + [[$port getBBox] xCenter]}]
    incr count
  }
  set center [expr {$sum / double($count) / $units}]
  set x [expr {$left + round(($center - $width / 2 - $left) / $site_width) * $site_width}]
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
