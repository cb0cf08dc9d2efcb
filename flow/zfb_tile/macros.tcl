# Row-cache macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054

# Find the four row-cache macros by master and cache name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {u_(tele|wide)_cache.*g_bank\W*([01])} [$inst getName] -> cache bank
  set macro($cache$bank) $inst
}
foreach name {tele0 tele1 wide0 wide1} {
  if {![info exists macro($name)]} {
    utl::error FLW 931 "macros: no row-cache macro $name"
  }
}

# Stand the macros along the north edge, away from the pins. Each pair faces across its own logic, bank 0 mirrored
# (MY) with its pins east and bank 1 upright (R0) with its pins west, and the two pairs meet back to back.
set width [expr {[[$macro(tele0) getMaster] getWidth] / double($units)}]
set height [expr {[[$macro(tele0) getMaster] getHeight] / double($units)}]
set left [expr {[$core xMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set top [expr {[$core yMax] / double($units)}]
set back_gap 2.0
set pair_gap [expr {($right - $left - 4 * $width - $back_gap) / 2}]
set y [expr {$bottom + floor(($top - $height - $bottom) / $row_height) * $row_height}]

proc on_site {x left site_width} {
  return [expr {$left + round(($x - $left) / $site_width) * $site_width}]
}
set x(tele0) $left
set x(tele1) [on_site [expr {$left + $width + $pair_gap}] $left $site_width]
set x(wide0) [on_site [expr {$x(tele1) + $width + $back_gap}] $left $site_width]
set x(wide1) [on_site [expr {$right - $width}] $left $site_width]
set orientation(tele0) MY
set orientation(tele1) R0
set orientation(wide0) MY
set orientation(wide1) R0
foreach name {tele0 tele1 wide0 wide1} {
  place_macro -macro_name [$macro($name) getName] -location [list $x($name) $y] -orientation $orientation($name)
  $macro($name) setPlacementStatus FIRM
  puts "macros: $name [$macro($name) getName] at [format {%.3f %.3f} $x($name) $y] $orientation($name)"
}

# Keep the 5 um on each macro's pin side free of logic, so that the hold buffers of its inputs find room next to
# the pins. The blockages are hard for global placement and repair, and the flow softens them before legalization,
# so that repair can still use them.
set halo 5.0
foreach name {tele0 tele1 wide0 wide1} {
  set box [$macro($name) getBBox]
  if {$orientation($name) eq "MY"} {
    set from [$box xMax]
    set to [expr {[$box xMax] + round($halo * $units)}]
  } else {
    set from [expr {[$box xMin] - round($halo * $units)}]
    set to [$box xMin]
  }
  odb::dbBlockage_create $block $from [$box yMin] $to [$box yMax]
}
puts "macros: $halo um halos on the pin sides"
