# Outline of the top level

set outline(channel) 10.0
set outline(spine) 12.0
set outline(row) 0.27
set outline(site) 0.054

# Read the partition sizes from their abstracts
set db [ord::get_db]
foreach name {zfb_tile zfb_blend} {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "No abstract for $name is loaded."
  }
  set outline($name,width) [ord::dbu_to_microns [$master getWidth]]
  set outline($name,height) [ord::dbu_to_microns [$master getHeight]]
}
set tile_width $outline(zfb_tile,width)
set tile_height $outline(zfb_tile,height)
set blend_width $outline(zfb_blend,width)
set blend_height $outline(zfb_blend,height)

# Size the die: three tiles and two channels wide, two tiles and two spines high
# The notch covers the upper half, so the half height must reach the top of the spine.
set pitch_x [expr {$tile_width + $outline(channel)}]
set outline(width) [expr {ceil((2 * $pitch_x + $tile_width) / $outline(site)) * $outline(site)}]
set outline(spine_bottom) $tile_height
set outline(spine_top) [expr {floor(($tile_height + $outline(spine)) / $outline(row)) * $outline(row)}]
set outline(height) [expr {2 * $outline(spine_top)}]

# Place the notch at the northeast corner
set outline(notch_x) [expr {floor(0.6 * $outline(width) / $outline(site)) * $outline(site)}]
set outline(notch_y) $outline(spine_top)

# Place the partitions: tile 0 and the blend above the spine, tiles 1 to 3 below it
set outline(u_tile0) [list 0.0 $outline(spine_top) R0]
set outline(u_tile1) [list 0.0 0.0 MX]
set outline(u_tile2) [list $pitch_x 0.0 MX]
set outline(u_tile3) [list [expr {2 * $pitch_x}] 0.0 MX]
set outline(u_blend) [list $pitch_x $outline(spine_top) R0]

# Check that the blend stays clear of the notch
if { $pitch_x + $blend_width > $outline(notch_x) } {
  utl::error FLW 902 "The blend partition reaches into the notch at x = $outline(notch_x) um."
}
if { $outline(spine_top) + $blend_height > $outline(height) } {
  utl::error FLW 903 "The blend partition is taller than the upper half of the die."
}
