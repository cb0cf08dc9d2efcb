# Shapes of the routed top and its partitions for the overview picture
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(PICTURE_TOP_DB)
set block [[$top_db getChip] getBlock]
set out [open $::env(PICTURE_SHAPES) w]
set ::dbu [$block getDefUnits]

# Write one box in microns under its kind and names
proc write_box { out kind names x1 y1 x2 y2 } {
  set values [lmap value [list $x1 $y1 $x2 $y2] {format %.3f [expr {double($value) / $::dbu}]}]
  puts $out [join [concat $kind $names $values]]
}

# Move a box of a partition's own database into the top by the instance's orientation and origin
proc place_box { transform x1 y1 x2 y2 } {
  lassign [$transform getOffset] dx dy
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$transform getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
    [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# Die and notch
set die [$block getDieArea]
write_box $out die {} [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set notches 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    write_box $out notch {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr notches
  }
}
if { $notches == 0 } {
  utl::error FLW 971 "overview: the top has no hard blockage for the notch"
}

# Read the macros of each partition from its own database
# The partition's die must start at its abstract's origin and have its size, or the macros would land off by that.
set partition_dbs [dict create zfb_tile $::env(PICTURE_TILE_DB) zfb_blend $::env(PICTURE_BLEND_DB)]
dict for {name path} $partition_dbs {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $path
  set partition_block [[$partition_db getChip] getBlock]
  set partition_die [$partition_block getDieArea]
  set master [$top_db findMaster $name]
  if { $master == "NULL" || [$partition_die xMin] != 0 || [$partition_die yMin] != 0 \
    || [$partition_die xMax] != [$master getWidth] || [$partition_die yMax] != [$master getHeight] } {
    utl::error FLW 972 "overview: the die of $path does not match the top's abstract of $name"
  }
  set macros($name) {}
  foreach inst [$partition_block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros($name) [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $macros($name)] == 0 } {
    utl::error FLW 973 "overview: $path has no macros"
  }
  puts "overview: $name has [llength $macros($name)] macros in $path"
  odb::dbDatabase_destroy $partition_db
}

# Partitions and their macros in the top
set partitions 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  write_box $out partition [list [$inst getName] [$master getName] [$inst getOrient]] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr partitions
  foreach macro $macros([$master getName]) {
    write_box $out macro [list [$inst getName] [lindex $macro 0]] {*}[place_box [$inst getTransform] {*}[lrange $macro 1 4]]
    incr macro_count
  }
}
puts "overview: $partitions partitions with $macro_count macros"

# Own cells, less fillers, taps and the H-tree's buffers
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [string match clkbuf_htree_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]] } {
    write_box $out buffer [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr buffers
  } elseif { ![$master isBlock] && ![$master isEndCap] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    write_box $out cell {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cells
  }
}
if { $buffers == 0 } {
  utl::error FLW 974 "overview: the top has no clkbuf_htree_* or clkbuf_tap_* buffers"
}
puts "overview: $cells own cells and $buffers tree buffers"

# H-tree nets from their routed wires, or from pin to pin where a net has none
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set nets 0
set routed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match clk_htree_* $name] && ![string match clk_tap_* $name] } {
    continue
  }
  incr nets
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if { [$iterm isOutputSignal] } {
      set driver [list $x $y]
    } else {
      lappend pins [list $x $y]
    }
    if { [[$iterm getInst] isBlock] } {
      write_box $out pin [list $name [[$iterm getInst] getName]] $x $y $x $y
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr routed
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] } {
          write_box $out wire [list $name [[$path_shape cget -layer] getName]] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  } elseif { [info exists driver] } {
    foreach pin $pins {
      write_box $out line $name {*}$driver {*}$pin
    }
  } else {
    utl::error FLW 975 "overview: $name has neither a wire nor a driver"
  }
  unset -nocomplain driver
}
if { $nets == 0 } {
  utl::error FLW 976 "overview: the top has no clk_htree_* or clk_tap_* nets"
}
puts "overview: $nets tree nets, $routed of them drawn from their wires"

# Clock port at the root
set root [$block findInst clkbuf_htree_root]
if { $root == "NULL" } {
  utl::error FLW 977 "overview: the top has no clkbuf_htree_root"
}
foreach bterm [[[$root getFirstInput] getNet] getBTerms] {
  set box [$bterm getBBox]
  write_box $out port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
close $out
puts "overview: wrote $::env(PICTURE_SHAPES)"
