# Die of the top level
source [file join [file dirname [info script]] outline.tcl]

# Size the die and the core to the bounding box of the L
set die [list 0 0 $outline(width) $outline(height)]
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $die
puts [format "Die %.3f by %.3f um, notch above x = %.3f um and y = %.3f um" \
  $outline(width) $outline(height) $outline(notch_x) $outline(notch_y)]
