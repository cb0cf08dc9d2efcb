# Macro halos before legalization

# Soften the placement blockages beside the macros before legalization. A hard blockage over the endcaps of the rows
# beside a macro fails the legalizer's check, and the buffers that repair adds later, the hold buffers of the macro
# inputs above all, must be free to stand there.
set block [ord::get_db_block]
set softened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    $blockage setSoft
    incr softened
  }
}
puts "halos: softened $softened placement blockages"
