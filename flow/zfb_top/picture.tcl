# Shapes of the placed top level for its picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

# Write one box in microns under its kind
proc write_box { out kind box } {
  set values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  puts $out "$kind $values"
}

# Die, partitions and the top's own cells
write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    write_box $out partition [$inst getBBox]
  } elseif { ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    write_box $out cell [$inst getBBox]
  }
}

# Blockages, M9 straps and ports
foreach blockage [$block getBlockages] {
  write_box $out [expr {[$blockage isSoft] ? "reserve" : "notch"}] [$blockage getBBox]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M9" } {
        write_box $out [string tolower [$net getName]] $shape
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" || [$bterm getSigType] == "CLOCK" } {
    write_box $out port [$bterm getBBox]
  }
}
close $out
puts "Wrote $::env(PICTURE_SHAPES)"
