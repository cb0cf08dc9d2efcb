# Cell census of placed databases

namespace eval census {
  variable vt_names {SL SLVT L LVT R RVT SRAM SRAM}
  variable hold_pattern {^(hold|input_hold_|divider_hold_)[0-9]+$}
}

# Return the hold buffers' name pattern, or HOLD_PATTERN in its place
proc census::hold_pattern {} {
  variable hold_pattern
  if {[info exists ::env(HOLD_PATTERN)] && $::env(HOLD_PATTERN) ne ""} {
    return $::env(HOLD_PATTERN)
  }
  return $hold_pattern
}

# Read the level databases named in DATABASES, as pairs level=path
proc census::read_levels {} {
  if {![info exists ::env(DATABASES)] || [string trim $::env(DATABASES)] eq ""} {
    error "DATABASES is empty: name at least one level=path.odb"
  }
  set levels {}
  foreach pair $::env(DATABASES) {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $pair -> level path]} {
      error "cannot read '$pair' in DATABASES: write level=path.odb"
    }
    if {![file readable $path]} {
      error "$level: no database at $path"
    }
    puts "census: reading $level from $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      error "$level: $path holds no block"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $level} {
      error "$level: $path holds the block [$block getName]"
    }
    dict set levels $level [census::count $block]
  }
  return $levels
}

# Sort a master into macro, physical-only or standard cell
proc census::kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return cell
    }
  }
  return physical
}

# Add to a count one level down in a dictionary
proc census::add {variable key name amount} {
  upvar 1 $variable counts
  set now 0
  if {[dict exists $counts $key $name]} {
    set now [dict get $counts $key $name]
  }
  dict set counts $key $name [expr {$now + $amount}]
}

proc census::vt {name} {
  variable vt_names
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] && [dict exists $vt_names $tag]} {
    return [dict get $vt_names $tag]
  }
  return other
}

# Count the cells, areas and outlines of one block
proc census::count {block} {
  set hold_pattern [census::hold_pattern]
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {1.0 / ($dbu * $dbu)}]
  set result [dict create cells 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 \
    hold_count 0 hold_area 0.0 SLVT 0 LVT 0 RVT 0 SRAM 0 other 0 \
    hold_masters {} macros {} macro_each {} others {}]

  # Count instances by master
  set used {}
  set unplaced 0
  foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp $hold_pattern $leaf]} {
      set master [$inst getMaster]
      dict incr result hold_count
      dict set result hold_area [expr {[dict get $result hold_area] + [$master getArea] * $scale}]
      census::add result hold_masters [$master getName] 1
    }
  }
  dict set result unplaced $unplaced

  # Sum areas by kind and threshold flavour
  dict for {master number} $used {
    set area [expr {[$master getArea] * $scale * $number}]
    switch [census::kind $master] {
      macro {
        dict set result macro_area [expr {[dict get $result macro_area] + $area}]
        census::add result macros [$master getName] $number
        dict set result macro_each [$master getName] [expr {[$master getArea] * $scale}]
      }
      tap {
        dict set result tap_area [expr {[dict get $result tap_area] + $area}]
      }
      cell {
        dict incr result cells $number
        dict set result cell_area [expr {[dict get $result cell_area] + $area}]
        set flavour [census::vt [$master getName]]
        dict incr result $flavour $number
        if {$flavour eq "other"} {
          census::add result others [$master getName] $number
        }
      }
    }
  }

  # Measure the core, the die and the notch of an L outline
  set core [$block getCoreArea]
  dict set result core_area [expr {double([$core dx]) * [$core dy] * $scale}]
  set die [$block getDieArea]
  dict set result die_area [expr {double([$die dx]) * [$die dy] * $scale}]
  dict set result outline_area [expr {[census::polygon_area [$block getDieAreaPolygon]] * $scale}]
  dict set result notch [census::notch $block]
  return $result
}

proc census::polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0}]
}

# Find the notch as the hard placement blockage that reaches the die's northeast corner
proc census::notch {block} {
  set die [$block getDieArea]
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      if {$found eq "" || $area > [lindex $found 0]} {
        set found [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$found eq ""} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [lrange $found 1 end] { expr {double($value) / $dbu} }]
}

# Return the copies of each partition in the top, checking that every partition is given
proc census::copies {levels top} {
  set copies {}
  dict for {name number} [dict get $levels $top macros] {
    if {[dict exists $levels $name]} {
      dict set copies $name $number
    } elseif {![string match fakeram* $name]} {
      error "the top holds $number of $name, but DATABASES gives no database for it"
    }
  }
  dict for {level counts} $levels {
    if {$level ne $top && ![dict exists $copies $level]} {
      error "the top $top holds no instance of $level"
    }
  }
  return $copies
}

# Add up a figure over the assembly, each partition once for every copy
proc census::assembled {levels top copies key} {
  set sum [dict get $levels $top $key]
  dict for {level number} $copies {
    set sum [expr {$sum + $number * [dict get $levels $level $key]}]
  }
  return $sum
}

# Pick the top level, the one that instantiates the others
proc census::top_level {levels} {
  set tops {}
  dict for {level counts} $levels {
    foreach other [dict keys $levels] {
      if {$other ne $level && [dict exists $counts macros $other]} {
        lappend tops $level
        break
      }
    }
  }
  if {[llength $tops] > 1} {
    error "more than one level instantiates another: $tops"
  }
  return [lindex $tops 0]
}

# Write the report of a check that cannot run, and stop
proc census::cannot_run {name error} {
  puts "$name: cannot run: $error"
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set out [open $::env(REPORT) w]
    puts $out "cannot run: $error"
    puts $out "$name: FAIL"
    close $out
    puts "$name: report in $::env(REPORT)"
  }
  puts "$name: FAIL"
  exit 2
}

# Write the report and close with the verdict
proc census::finish {name lines misses} {
  set report $::env(REPORT)
  file mkdir [file dirname $report]
  set out [open $report w]
  foreach line $lines {
    puts $out $line
  }
  if {[llength $misses]} {
    puts $out "$name: FAIL"
    foreach miss $misses {
      puts $out "  miss: $miss"
    }
  } else {
    puts $out "$name: PASS"
  }
  close $out
  foreach line $lines {
    puts $line
  }
  foreach miss $misses {
    puts "$name: miss: $miss"
  }
  puts "$name: report in $report"
  if {[llength $misses]} {
    puts "$name: FAIL"
    exit 1
  }
  puts "$name: PASS"
}
