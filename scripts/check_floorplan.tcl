# Floorplan and scan check of a placed partition

foreach name {LEVEL ODB CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check: FAIL, $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)

# Targets of each partition
set targets(zfb_tile) {
  utilization 52 macro fakeram_256x128 macros 4 chains 2 top_layer M5 bottom_layer M2 halo 5.0
}
set targets(zfb_blend) {
  utilization 55 macro fakeram7_64x21 macros 4 chains 2 top_layer M5 bottom_layer M2 halo 5.0
}
if {![info exists targets($level)]} {
  puts "check: FAIL, no targets for $level"
  exit 1
}
array set target $targets($level)
set maximum_utilization 70

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key expected} [list MAX_ROUTING_LAYER $target(top_layer) MIN_ROUTING_LAYER $target(bottom_layer) \
                           SCAN_CHAINS $target(chains)] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  verdict [expr {$value eq $expected}] "setting $key is $value, target $expected"
}

# Read the database
if {![file exists $::env(ODB)]} {
  puts "check: FAIL, no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $::env(ODB)"

# Utilization: cells and macros over the core, as OpenROAD counts it
set area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  incr instances
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {$utilization >= $target(utilization) - 2 && $utilization <= $maximum_utilization}] \
  [format "utilization %.1f%%, start %d%%, at most %d%% after placement" $utilization $target(utilization) $maximum_utilization]

# Layers: no supply shape or pin above the partition's top layer
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "$high supply shapes above $target(top_layer)"

# Pins: every signal pin, clk too, on the south edge, and the supply pins on the top layer's straps
set off_edge {}
set signal_pins 0
set supply_layers {}
foreach port [$block getBTerms] {
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
      } elseif {[$box yMin] != [$die yMin] || [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend off_edge [$port getName]
      }
    }
  }
  if {!$supply} {
    incr signal_pins
    if {![llength [$port getBPins]]} {
      lappend off_edge [$port getName]
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins signal pins on the south edge [lrange $off_edge 0 4]"
verdict [expr {[dict keys $supply_layers] eq $target(top_layer)}] "supply pins on [dict keys $supply_layers]"

# Supplies: every shape and instance of each supply net joined to its grid
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected"
}

# Macros: count, orientation, and a soft halo along each pin side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $target(macro)} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $target(macros)}] "[llength $macros] $target(macro) macros, target $target(macros)"

proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}

set halo [expr {round($target(halo) * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set orientation [$inst getOrient]
  verdict [expr {($orientation eq "R0" && $side eq "west") || ($orientation eq "MY" && $side eq "east")}] \
    "[$inst getName] is $orientation with its pins $side"
  if {$side eq "east"} {
    set keep [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    set keep [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $keep keep_x0 keep_y0 keep_x1 keep_y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blockage isSoft] && [$blocked xMin] <= $keep_x0 && [$blocked xMax] >= $keep_x1 &&
        [$blocked yMin] <= $keep_y0 && [$blocked yMax] >= $keep_y1} {
      set covered 1
    }
  }
  verdict $covered "[$inst getName] keeps a $target(halo) um soft halo on its $side side"
  set intruders {}
  set intruding_area 0.0
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {[$other getMaster] eq [$inst getMaster] || [regexp {^(BUF|INV|HB|TAPCELL|TIE)} $master]} continue
    set other_box [$other getBBox]
    set overlap_x [expr {min([$other_box xMax], $keep_x1) - max([$other_box xMin], $keep_x0)}]
    set overlap_y [expr {min([$other_box yMax], $keep_y1) - max([$other_box yMin], $keep_y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend intruders [$other getName]
      set intruding_area [expr {$intruding_area + double($overlap_x) * $overlap_y}]
    }
  }
  set occupied [expr {100.0 * $intruding_area / (double($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0))}]
  verdict [expr {$occupied <= 5.0}] [format "%.1f%% of the halo of [$inst getName] taken by %d logic cells, at most 5%%" \
    $occupied [llength $intruders]]
}

# Tile macros: both pairs along the north edge, each bank 0 west of its bank 1 and the pairs facing each other
if {$level eq "zfb_tile" && [llength $macros] == 4} {
  foreach inst $macros {
    regexp {u_(tele|wide)_cache.*g_bank\W*([01])} [$inst getName] -> cache bank
    set bank_of($cache$bank) $inst
    verdict [expr {[$core yMax] - [[$inst getBBox] yMax] < round(0.54 * $units)}] \
      "[$inst getName] stands on the north edge, away from the pins"
  }
  foreach cache {tele wide} {
    if {![info exists bank_of(${cache}0)] || ![info exists bank_of(${cache}1)]} {
      verdict 0 "no $cache macro pair"
      continue
    }
    set west [$bank_of(${cache}0) getBBox]
    set east [$bank_of(${cache}1) getBBox]
    verdict [expr {[$west xMax] < [$east xMin] && [pin_side $bank_of(${cache}0)] eq "east" &&
                   [pin_side $bank_of(${cache}1)] eq "west"}] "the $cache macros face each other"
  }
}

# Blend macros: each row store above its own stripe's pins, with its pins toward the middle
if {$level eq "zfb_blend"} {
  foreach inst $macros {
    regexp {g_lane\W*([0-3])} [$inst getName] -> stripe
    set sum 0
    set count 0
    foreach port [$block getBTerms] {
      if {[regexp "^r?(flow|warp)${stripe}_" [$port getName]]} {
        set sum [expr {$sum + [[$port getBBox] xCenter]}]
        incr count
      }
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set distance [expr {$count ? abs($middle - $sum / double($count)) / $units : 1e9}]
    verdict [expr {$distance < 0.1 * [$core dx] / $units}] \
      [format "[$inst getName] stands %.1f um from the middle of stripe $stripe's pins" $distance]
    set inward [expr {$middle < ([$core xMin] + [$core xMax]) / 2.0 ? "east" : "west"}]
    verdict [expr {[pin_side $inst] eq $inward}] "[$inst getName] has its pins toward the middle ($inward)"
  }
}

# Scan: follow each chain from scan_in through SI and QN, across any buffers or inverter pairs
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach port [$net getBTerms] {
      lappend found $port
    }
  }
  return $found
}

proc source_through_buffers {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT"} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[source_through_buffers [$inst findITerm SE]] ne "scan_en"} {
      incr wrong_enable
    }
  } elseif {[string match ICG* $master]} {
    if {[source_through_buffers [$inst findITerm SE]] ne "scan_en"} {
      incr wrong_enable
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan, $scan_flops scan flops"
verdict [expr {$wrong_enable == 0}] "$wrong_enable scan flops or clock gates with SE off scan_en"

set chained 0
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set reached ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set seen [dict create]
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
        set reached [$load getName]
      } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          verdict 0 "chain $chain forks at [[$load getInst] getName]"
        }
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  verdict [expr {$reached ne "" && $length > 0}] "chain $chain runs through $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  incr chained $length
  lappend lengths $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the $target(chains) chains"
if {[llength $lengths] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths $lengths"
}

if {$failures} {
  puts "check: $level FAILED, $failures failures"
  exit 1
}
puts "check: $level passed"
