# Macro halos after placement

# Soften the placement blockages beside the macros, so that the buffers that repair adds later, hold buffers on the
# macro inputs above all, may stand in them while the placer still keeps other cells out
set block [ord::get_db_block]
set softened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    $blockage setSoft
    incr softened
  }
}
puts "halos: softened $softened placement blockages"
