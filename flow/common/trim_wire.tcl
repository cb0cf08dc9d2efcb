# Trim a routed net's wire to the pins that it still has, without routing it again
#
# trim_wire NET DEF BOXES takes off the branch of the net's wire that led to removed pins (BOXES, their outlines) and
# keeps every other shape exactly where the router put it. The detailed router writes each segment,
# via and patch as a path of its own, so the net is read as a list of paths (decoded from the database), each path's
# shapes are worked out from its points, vias and patches, and two paths count as joined when shapes of theirs on one
# layer touch. The core is a breadth-first tree of paths from one remaining pin to every other; the branch is every
# path that the removed pins' own paths reach without crossing the core, so that the patches beside the core stay.
# The remaining paths must join every pin in one piece, and the wire is written again from them. The patches' offsets
# (RECT) are not readable through the decoder in Tcl, so they come from the level's DEF, in which the flow wrote the
# same wire. Returns the number of paths taken off; stops with an error on anything that it cannot read.

proc trim_wire_boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc trim_wire {net def_file dead_boxes} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set name [$net getName]
  if {![regexp {^[A-Za-z0-9_]+$} $name]} {
    error "trim_wire: net name $name is not a plain name, which the DEF reading here does not handle"
  }

  # The patches of the net, by layer and point, from the DEF
  set patches {}
  set file [open $def_file]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*- $name\\s" $line]} {
        set inside 1
      } else {
        continue
      }
    }
    foreach {- layer x y d1 d2 d3 d4} [regexp -all -inline \
        {([A-Za-z0-9]+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend patches "$layer $x $y" [list $d1 $d2 $d3 $d4]
    }
    if {[regexp {;\s*$} $line]} break
  }
  close $file
  if {!$inside} {
    error "trim_wire: $name is not in $def_file"
  }

  # Decode the wire into paths: layer, wire type and operations, and the shapes that they make
  set paths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set path ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    switch $op {
      0 {
        if {$path ne ""} {
          lappend paths $path
        }
        set layer [[$decoder getLayer] getName]
        set path [dict create layer $layer type [$decoder getWireType] ops {} shapes {}]
        set last {}
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
          dict lappend path ops [list pt $x $y]
        } else {
          lassign [$decoder getPoint_ext] x y ext
          dict lappend path ops [list ptx $x $y $ext]
        }
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        if {$last ne ""} {
          lassign $last lx ly lext
          set e1 [expr {$lext >= 0 ? $lext : $half}]
          set e2 [expr {$ext >= 0 ? $ext : $half}]
          if {$lx == $x} {
            set box [list [expr {$x - $half}] [expr {min($ly, $y) - ($ly < $y ? $e1 : $e2)}] [expr {$x + $half}] \
                       [expr {max($ly, $y) + ($ly < $y ? $e2 : $e1)}]]
          } elseif {$ly == $y} {
            set box [list [expr {min($lx, $x) - ($lx < $x ? $e1 : $e2)}] [expr {$y - $half}] \
                       [expr {max($lx, $x) + ($lx < $x ? $e2 : $e1)}] [expr {$y + $half}]]
          } else {
            error "trim_wire: $name has a segment that is not upright or level, ($lx $ly) to ($x $y)"
          }
          dict lappend path shapes [list $layer $box]
        }
        set last [list $x $y $ext]
      }
      7 {
        set via [$decoder getTechVia]
        dict lappend path ops [list via [$via getName]]
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          dict lappend path shapes [list $box_layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set last [list $x $y -1]
      }
      8 {
        lassign $last x y
        set key "$layer $x $y"
        if {![dict exists $patches $key] || ![llength [dict get $patches $key]]} {
          error "trim_wire: $name has a patch at $key that its DEF does not list"
        }
        set deltas [lindex [dict get $patches $key] 0]
        dict set patches $key [lrange [dict get $patches $key] 1 end]
        dict lappend path ops [concat rect $deltas]
        lassign $deltas d1 d2 d3 d4
        dict lappend path shapes [list $layer [list [expr {$x + $d1}] [expr {$y + $d2}] [expr {$x + $d3}] [expr {$y + $d4}]]]
      }
      default {
        error "trim_wire: $name holds a wire operation ($op) that this procedure does not copy"
      }
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  set count [llength $paths]

  # Joined paths, and the paths over a pin of the net (on M1, where the cells' pins lie)
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [dict get [lindex $paths $i] shapes] {
        foreach b [dict get [lindex $paths $j] shapes] {
          if {[lindex $a 0] eq [lindex $b 0] && [trim_wire_boxes_touch [lindex $a 1] [lindex $b 1]]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    set pin [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set found 0
    for {set i 0} {$i < $count} {incr i} {
      foreach shape [dict get [lindex $paths $i] shapes] {
        if {[lindex $shape 0] eq "M1" && [trim_wire_boxes_touch [lindex $shape 1] $pin]} {
          dict set terminals $i 1
          set found 1
        }
      }
    }
    if {!$found} {
      error "trim_wire: no path of $name reaches the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }

  # The core: the paths of a breadth-first tree from one pin to every other. The loose branch: the paths that the
  # removed pins' paths reach without crossing the core. Patches beside the core stay, since they hang off it.
  set seeds {}
  for {set i 0} {$i < $count} {incr i} {
    foreach shape [dict get [lindex $paths $i] shapes] {
      foreach dead $dead_boxes {
        if {[lindex $shape 0] eq "M1" && [trim_wire_boxes_touch [lindex $shape 1] $dead]} {
          dict set seeds $i 1
        }
      }
    }
  }
  if {![dict size $seeds]} {
    error "trim_wire: no path of $name reaches the removed pins"
  }
  set start [lindex [dict keys $terminals] 0]
  set parent [dict create $start -1]
  set queue [list $start]
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach j [dict get $neighbours $i] {
      if {![dict exists $parent $j] && ![dict exists $seeds $j]} {
        dict set parent $j $i
        lappend queue $j
      }
    }
  }
  set core {}
  foreach i [dict keys $terminals] {
    if {![dict exists $parent $i]} {
      error "trim_wire: the wire of $name does not join all its pins without the removed ones"
    }
    while {$i >= 0 && ![dict exists $core $i]} {
      dict set core $i 1
      set i [dict get $parent $i]
    }
  }
  set dead [dict create]
  set queue [dict keys $seeds]
  foreach i $queue {
    dict set dead $i 1
  }
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach j [dict get $neighbours $i] {
      if {![dict exists $dead $j] && ![dict exists $core $j]} {
        dict set dead $j 1
        lappend queue $j
      }
    }
  }
  set alive {}
  set removed {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $dead $i]} {
      lappend removed $i
    } else {
      dict set alive $i 1
    }
  }

  # The rest must join every pin in one piece
  set start [lindex [dict keys $terminals] 0]
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach j [dict get $neighbours $i] {
      if {[dict exists $alive $j] && ![dict exists $seen $j]} {
        dict set seen $j 1
        lappend queue $j
      }
    }
  }
  foreach i [dict keys $terminals] {
    if {![dict exists $seen $i]} {
      error "trim_wire: the trimmed wire of $name does not join all its pins"
    }
  }
  if {[dict size $seen] != [dict size $alive]} {
    error "trim_wire: the trimmed wire of $name leaves [expr {[dict size $alive] - [dict size $seen]}] paths apart"
  }

  # Write the wire again from the paths that stay
  foreach i $removed {
    set path [lindex $paths $i]
    set shape [lindex [dict get $path shapes] 0]
    puts "trim_wire: $name: path on [dict get $path layer] at [lrange [lindex [dict get $path ops] 0] 1 2] taken off"
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach i [lsort -integer [dict keys $alive]] {
    set path [lindex $paths $i]
    $encoder newPath [$tech findLayer [dict get $path layer]] [dict get $path type]
    foreach op [dict get $path ops] {
      switch [lindex $op 0] {
        pt { $encoder addPoint [lindex $op 1] [lindex $op 2] }
        ptx { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
        via { $encoder addTechVia [$tech findVia [lindex $op 1]] }
        rect { $encoder addRect {*}[lrange $op 1 4] }
      }
    }
  }
  $encoder end
  puts "trim_wire: $name: [llength $removed] of $count paths taken off, [dict size $alive] kept"
  return [llength $removed]
}
