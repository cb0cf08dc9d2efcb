# Clock tree of the assembly

source [file join [file dirname [info script]] flat_load.tcl]
set ::flat::name clock_tree

# Return the clock edge that a sink captures on, rise or fall, from its clock-to-output or setup arcs
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup}} {
      continue
    }
    set active [string map {"^" rise "v" fall} [[lindex [$edge timing_arcs] 0] from_edge_name]]
    break
  }
  $edges finish
  if {$active ni {rise fall}} {
    error "cannot find the clock edge of [get_full_name $pin] from its arcs"
  }
  return $active
}

# Return clock and late arrival pairs at a pin for one transition, measured from the clock's own edge at its port
proc clock_arrivals {pin transition {keep_path 0}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return $found
  }
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (\w+)\)} $tag -> name source_edge mode]} {
      if {[string match "*(clock*" $tag]} {
        error "cannot read the path tag '$tag' at [get_full_name $pin]"
      }
      continue
    }
    if {$mode ne "prop"} {
      error "$name is not propagated at [get_full_name $pin] (tag '$tag')"
    }
    set clock [sta::find_clock $name]
    set time [expr {[$path arrival] - [$clock time [string map {"^" rise "v" fall} $source_edge]]}]
    if {![dict exists $found $name] || $time > [dict get $found $name]} {
      dict set found $name $time
      if {$keep_path} {
        set ::clock_path [$path pins]
      }
    }
  }
  $paths finish
  return $found
}

# Return the registers that launch a pin's signal, walking back through wires and gates
proc launching_registers {pin} {
  set found {}
  set queue [list $pin]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
          lappend found [get_full_name [[$edge from_pin] instance]]
        } elseif {[$edge role] in {wire combinational}} {
          lappend queue [$edge from_pin]
        }
      }
      $edges finish
    }
  }
  return [lsort -unique $found]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Write one sink line: arrival, level, kind and pin
proc sink_line {entry} {
  lassign $entry time pin level kind
  return [format "    %8.2f ps  %-8s %-8s %s" $time $level $kind $pin]
}

set lines {}
set misses {}
if {[catch {
  flat::load
  set corner $::flat::corner
  set core_clock [flat::setting FLAT_CORE_CLOCK clk]
  set divided_clock [flat::setting FLAT_DIVIDED_CLOCK axil_clk]
  set clocks [list $core_clock $divided_clock]
  foreach clock $clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
      error "the constraints define no clock $clock"
    }
  }
  set missing [flat::unannotated]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
  }
  set limit_corners [flat::setting FLAT_LIMIT_CORNERS SS]
  set judged [expr {$corner in $limit_corners}]
  set macros [flat::setting FLAT_MACROS "fakeram_256x128 fakeram7_64x21"]
  set divider [flat::setting FLAT_DIVIDER u_clock_divider]
  set find_tap [expr {![info exists ::env(TOP_TAP)] || $::env(TOP_TAP) eq ""}]

  # Measure every register and SRAM clock pin on its own edge, partitions included
  flat::say "measuring the clock arrival at every register and SRAM clock pin"
  set sinks {}
  set unclocked {}
  set measured {}
  set top_paths {}
  set register_pins [all_registers -clock_pins]
  if {![llength $register_pins]} {
    error "the assembly has no register clock pin"
  }
  foreach pin $register_pins {
    set edge [active_edge $pin]
    set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "SRAM" : "register"}]
    set owner [flat::owner $pin]
    set keep [expr {$find_tap && $owner eq "top" && $kind eq "register"}]
    set found [clock_arrivals $pin $edge $keep]
    set reached 0
    foreach clock $clocks {
      if {![dict exists $found $clock]} {
        continue
      }
      set reached 1
      if {$kind eq "SRAM" && $clock eq $core_clock} {
        dict set measured [get_full_name [$pin instance]] 1
      }
      dict lappend sinks $clock [list [flat::ps [dict get $found $clock]] [get_full_name $pin] $owner $kind $edge]
      if {$keep && $clock eq $core_clock} {
        lappend top_paths [lreverse [lmap step $::clock_path { get_full_name $step }]]
      }
    }
    if {!$reached} {
      lappend unclocked [get_full_name $pin]
    }
  }
  foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
      error "the sink list of $clock is empty: no register or SRAM clock pin is clocked by it"
    }
  }
  if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] register or SRAM clock pins are reached by neither clock, first [lrange $unclocked 0 4]"
  }

  # Check that every SRAM's clock pin was measured
  set memories {}
  foreach macro $macros {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
      lappend memories [get_full_name $cell]
    }
  }
  if {![llength $memories]} {
    error "the assembly holds no SRAM of $macros"
  }
  set unmeasured {}
  foreach memory $memories {
    if {![dict exists $measured $memory]} {
      lappend unmeasured $memory
    }
  }
  if {[llength $unmeasured]} {
    lappend misses "$core_clock reaches no clock pin of [llength $unmeasured] of [llength $memories] SRAMs, first [lrange $unmeasured 0 4]"
  }

  # Find the H-tree taps: each partition's clk pin and the root of the top's own tree
  set taps {}
  set clock_pins [flat::setting FLAT_CLOCK_PINS clk]
  dict for {instance level} $::flat::partitions {
    set pin [sta::find_pin $instance/[lindex $clock_pins 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "$instance has no pin [lindex $clock_pins 0]"
    }
    # A hierarchical pin has no arrival of its own, so take the first cells inside
    set inside {}
    foreach load [flat::connected $pin] {
      if {[$load is_load] && [string match "$instance/*" [get_full_name $load]]} {
        set found [clock_arrivals $load rise]
        if {[dict exists $found $core_clock]} {
          lappend inside [flat::ps [dict get $found $core_clock]]
        }
      }
    }
    if {![llength $inside]} {
      error "no clock arrives inside $instance at its [lindex $clock_pins 0] pin"
    }
    dict set taps $instance [tcl::mathfunc::min {*}$inside]
  }
  if {$find_tap} {
    # Take the last pin that the clock paths of all the top's own registers share
    if {![llength $top_paths]} {
      error "the top has no register of its own on $core_clock, so its tap cannot be found (TOP_TAP names it)"
    }
    set shared [lindex $top_paths 0]
    foreach path [lrange $top_paths 1 end] {
      set common 0
      while {$common < [llength $shared] && $common < [llength $path] && [lindex $shared $common] eq [lindex $path $common]} {
        incr common
      }
      set shared [lrange $shared 0 [expr {$common - 1}]]
    }
    set top_tap [lindex $shared end]
  } else {
    set top_tap $::env(TOP_TAP)
  }
  set pin [sta::find_pin $top_tap]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $top_tap for the top's tap"
  }
  set found [clock_arrivals $pin rise]
  if {![dict exists $found $core_clock]} {
    error "no $core_clock arrives at the top's tap $top_tap"
  }
  set taps [dict merge [dict create top [flat::ps [dict get $found $core_clock]]] $taps]

  # Report the taps, and judge their spread at SS and FF
  lappend lines "H-tree taps at $corner, arrival of the rising edge of $core_clock:"
  dict for {level time} $taps {
    set name [expr {$level eq "top" ? "$top_tap (top)" : "$level/[lindex $clock_pins 0]"}]
    lappend lines [format "  %-40s %8.2f ps" $name $time]
  }
  set tap_times [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
  set spread_limits [dict create \
    SS [list [flat::setting TAP_SPREAD_PS 20] "the specification's"] \
    FF [list [flat::setting TAP_SPREAD_FF_PS 25] "the partitions' input-hold budget"]]
  if {[dict exists $spread_limits $corner]} {
    lassign [dict get $spread_limits $corner] spread_limit spread_source
    lappend lines [format "  spread %.2f ps, limit %s ps at %s, %s" $spread $spread_limit $corner $spread_source]
    if {$spread > $spread_limit} {
      lappend misses [format "the H-tree taps spread over %.2f ps at %s, over %s ps, %s" $spread $corner $spread_limit \
        $spread_source]
    }
  } else {
    lappend lines [format "  spread %.2f ps, limits at %s only, not judged at %s" $spread \
      [join [dict keys $spread_limits] { and }] $corner]
  }

  # Find the generated clock's source, the root of its tree
  set sources [[sta::find_clock $divided_clock] sources]
  if {[llength $sources] != 1} {
    error "$divided_clock has [llength $sources] source pins, not one"
  }
  set divided_source [lindex $sources 0]
  set found [clock_arrivals $divided_source rise]
  if {![dict exists $found $divided_clock]} {
    error "no $divided_clock arrives at its source [get_full_name $divided_source]"
  }
  set divided_root [flat::ps [dict get $found $divided_clock]]
  set launches [launching_registers $divided_source]
  set launch_entries {}
  foreach entry [dict get $sinks $core_clock] {
    if {[file dirname [lindex $entry 1]] in $launches} {
      lappend launch_entries $entry
    }
  }
  if {![llength $launch_entries]} {
    error "no $core_clock sink drives the source [get_full_name $divided_source] of $divided_clock (start points: [lrange $launches 0 4])"
  }

  # Report each clock over all its sinks, by level, against its limits
  set skew_limit [flat::setting SKEW_PS 100]
  set verdict [expr {$judged ? "at $corner" : "at [join $limit_corners {, }], not judged at $corner"}]
  foreach {clock limit} [list $core_clock [flat::setting INSERTION_PS 600] $divided_clock [flat::setting DIVIDED_INSERTION_PS 715]] {
    set entries [lsort -real -index 0 [dict get $sinks $clock]]
    set memory_count [llength [lsearch -all -exact -index 3 $entries SRAM]]
    set falling [llength [lsearch -all -exact -index 4 $entries fall]]
    lappend lines "" [format "%s at %s: %d sinks (%d registers, %d SRAM clock pins, %d on the falling edge), arrival from the clk port:" \
      $clock $corner [llength $entries] [expr {[llength $entries] - $memory_count}] $memory_count $falling]

    # Tabulate each level against its own root
    set by_level {}
    foreach entry $entries {
      dict lappend by_level [lindex $entry 2] $entry
    }
    set levels [lsort [dict keys $by_level]]
    if {"top" in $levels} {
      set levels [linsert [lsearch -all -inline -not -exact $levels top] 0 top]
    }
    set roots {}
    foreach level $levels {
      if {$clock eq $divided_clock} {
        dict set roots $level $divided_root
      } elseif {[dict exists $taps $level]} {
        dict set roots $level [dict get $taps $level]
      } else {
        error "$clock sinks in $level, which has no H-tree tap"
      }
    }
    set target ""
    foreach level $levels {
      set tree [expr {[mean [lmap entry [dict get $by_level $level] { lindex $entry 0 }]] - [dict get $roots $level]}]
      if {$target eq "" || $tree > $target} {
        set target $tree
        set target_level $level
      }
    }
    lappend lines [format "  %-8s %7s %5s %9s %9s %9s %9s %10s %10s %10s" level sinks SRAM "root ps" "least ps" "mean ps" \
      "most ps" "tree mean" "least - T" "most - T"]
    foreach level $levels {
      set times [lmap entry [dict get $by_level $level] { lindex $entry 0 }]
      set root [dict get $roots $level]
      lappend lines [format "  %-8s %7d %5d %9.2f %9.2f %9.2f %9.2f %10.2f %+10.2f %+10.2f" $level [llength $times] \
        [llength [lsearch -all -exact -index 3 [dict get $by_level $level] SRAM]] $root \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $root}] \
        [expr {[tcl::mathfunc::min {*}$times] - $root - $target}] [expr {[tcl::mathfunc::max {*}$times] - $root - $target}]]
    }
    set times [lmap entry $entries { lindex $entry 0 }]
    lappend lines [format "  %-8s %7d %5d %9s %9.2f %9.2f %9.2f" all [llength $times] $memory_count "" \
      [lindex $times 0] [mean $times] [lindex $times end]]
    if {$clock eq $core_clock} {
      lappend lines [format "  The root is each level's H-tree tap. T = %.2f ps, the mean tree latency of %s, the slowest level." \
        $target $target_level]
    } else {
      lappend lines [format "  The root is %s, %.2f ps from the clk port. T = %.2f ps, its mean tree latency." \
        [get_full_name $divided_source] $divided_root $target]
      foreach entry $launch_entries {
        lappend lines [format "  The root is %.2f ps after the %s arrival at %s, which drives it, and the latest sink %.2f ps after it." \
            [expr {$divided_root - [lindex $entry 0]}] $core_clock [lindex $entry 1] [expr {[lindex $entries end 0] - [lindex $entry 0]}]]
      }
    }

    # Name the earliest and latest sink of each level, and the SRAM window
    lappend lines "  earliest and latest sink of each level:"
    foreach level $levels {
      set level_entries [dict get $by_level $level]
      lappend lines [sink_line [lindex $level_entries 0]] [sink_line [lindex $level_entries end]]
    }
    set memory_entries [lsearch -all -inline -exact -index 3 $entries SRAM]
    if {[llength $memory_entries]} {
      lappend lines [format "  SRAM clock pins from %.2f to %.2f ps:" [lindex $memory_entries 0 0] [lindex $memory_entries end 0]]
      lappend lines [sink_line [lindex $memory_entries 0]] [sink_line [lindex $memory_entries end]]
    }

    # List the ten earliest and ten latest sinks
    lappend lines "  ten earliest sinks:"
    foreach entry [lrange $entries 0 9] {
      lappend lines [sink_line $entry]
    }
    lappend lines "  ten latest sinks:"
    foreach entry [lrange $entries end-9 end] {
      lappend lines [sink_line $entry]
    }

    # Show the divider's registers among the clk sinks
    if {$clock eq $core_clock} {
      set divider_entries [lsearch -all -inline -regexp -index 1 $entries "^[string map {. \\.} $divider]\[./\]"]
      if {![llength $divider_entries]} {
        lappend misses "no register of $divider is among the $clock sinks"
      } else {
        lappend lines "  registers of $divider, counted as $clock sinks:"
        foreach entry $divider_entries {
          lappend lines [sink_line $entry]
        }
      }
    }

    # Judge insertion delay and skew
    set earliest [lindex $entries 0]
    set latest [lindex $entries end]
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend lines [format "  insertion delay %.2f ps at %s (%s), limit %s ps %s" $insertion [lindex $latest 1] \
      [lindex $latest 2] $limit $verdict]
    lappend lines [format "  skew %.2f ps from %s (%s), limit %s ps %s" $skew [lindex $earliest 1] [lindex $earliest 2] \
      $skew_limit $verdict]
    flat::say [format "%s at %s: insertion delay %.2f ps, skew %.2f ps over %d sinks" $clock $corner $insertion $skew \
      [llength $entries]]
    if {$judged && $insertion > $limit} {
      lappend misses [format "%s reaches %s after %.2f ps at %s, over %s ps" $clock [lindex $latest 1] $insertion $corner $limit]
    }
    if {$judged && $skew > $skew_limit} {
      lappend misses [format "%s skew through the hierarchy is %.2f ps at %s, over %s ps" $clock $skew $corner $skew_limit]
    }
  }

  lappend lines "" "Arrivals are late arrivals of each sink's own clock edge, with the derates of the top's constraints,"
  lappend lines "from the clk port with its driving cell. A partition's tap is timed at the first cells inside its clk pin."
  lappend lines "A tree latency is a sink's arrival less its root's. The window against T is printed and not judged."
  if {!$judged} {
    lappend lines "Insertion delay and skew are judged at [join $limit_corners {, }] only, so this corner's verdict rests on the other checks."
  }
  if {$find_tap} {
    lappend lines "The top's tap was found as the last pin that its registers' clock paths share; TOP_TAP names the H-tree's own."
  }
} error]} {
  flat::cannot_run $error
}
flat::finish $lines $misses