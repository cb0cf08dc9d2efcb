# Partitions, notch and spine reserve
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Place each partition by instance name, tiles below the spine mirrored to face it
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists outline($name)] } {
    continue
  }
  lassign $outline($name) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_blend} {
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![$inst isPlaced] } {
    utl::error FLW 921 "Partition $name is missing or unplaced."
  }
}

# Block the notch for cells and for wires on every layer, supplies included
set notch [list $outline(notch_x) $outline(notch_y) $outline(width) $outline(height)]
create_blockage -region $notch
lassign [lmap value $notch {ord::microns_to_dbu $value}] x1 y1 x2 y2
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# Cut the rows back to the west edge of the notch, the row below it too, whose rail lies on its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] < $y1 || [$box xMax] <= $x1 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set sites [expr {($x1 - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# Drop the rows on the die's south and north edges, whose outer rails would lie half outside the die
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
    odb::dbRow_destroy $row
  }
}

# Reserve room in the spine for the clock trunk buffers
# The reserves sit at the west end, mid-spine, between the clk pins of tiles 0 and 1, and below
# that of tile 3. They are soft, because the tap cells that come next are placed regardless of
# blockages, and a hard blockage over a tap fails the placement check.
set reserve_width 3.24
set reserve_height 2.16
set spine_middle [expr {($outline(spine_bottom) + $outline(spine_top)) / 2}]
set branches [list [expr {$reserve_width / 2}] [expr {$outline(width) / 2}]]
foreach name {u_tile0 u_tile3} {
  set inst [$block findInst $name]
  set clk_box [[$inst findITerm clk] getBBox]
  lappend branches [ord::dbu_to_microns [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
}
foreach x $branches {
  set left [expr {max(0, $x - $reserve_width / 2)}]
  set bottom [expr {$spine_middle - $reserve_height / 2}]
  create_blockage -region [list $left $bottom [expr {$left + $reserve_width}] [expr {$bottom + $reserve_height}]] -soft
}

# Check the channels as placed against the 12 um limit
proc box_of { block name } {
  set box [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [box_of $block u_tile1] - - tile1_right tile1_top
lassign [box_of $block u_tile2] tile2_left - tile2_right -
lassign [box_of $block u_tile3] tile3_left - - -
lassign [box_of $block u_tile0] - tile0_bottom tile0_right -
lassign [box_of $block u_blend] blend_left - - -
set channels [list \
  "tile 1 to tile 2" [expr {$tile2_left - $tile1_right}] \
  "tile 2 to tile 3" [expr {$tile3_left - $tile2_right}] \
  "tile 0 to blend" [expr {$blend_left - $tile0_right}] \
  "spine" [expr {$tile0_bottom - $tile1_top}]]
foreach {channel width} $channels {
  puts [format "Channel %s: %.3f um" $channel $width]
  if { $width > 12.0 } {
    utl::error FLW 922 "Channel $channel is wider than 12 um."
  }
}
