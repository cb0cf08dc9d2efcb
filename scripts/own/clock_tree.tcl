# Clock tree of the assembly

source [file join [file dirname [info script]] flat_load.tcl]
set ::flat::name clock_tree

# Return the late arrival of a clock's rising edge at a pin, or an empty string
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set ::clock_path [$path pins]
    }
  }
  $paths finish
  return $latest
}

# Return the edge that clocks a register pin, rise or fall, or nothing for a clock gate or divider
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {[$edge role] ne "combinational"} {
      set active [string map {"^" rise "v" fall} [[lindex [$edge timing_arcs] 0] from_edge_name]]
    }
  }
  $edges finish
  return $active
}

set lines {}
set misses {}
if {[catch {
  flat::load
  set corner $::flat::corner
  set core_clock [flat::setting FLAT_CORE_CLOCK clk]
  set divided_clock [flat::setting FLAT_DIVIDED_CLOCK axil_clk]
  foreach clock [list $core_clock $divided_clock] {
    if {[sta::find_clock $clock] eq "NULL"} {
      error "the constraints define no clock $clock"
    }
  }
  set missing [flat::unannotated]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
  }

  # Measure the arrival at every register clock pin, partitions included
  set arrivals {}
  set macro_arrivals {}
  set falling 0
  set gates 0
  set top_paths {}
  foreach pin [all_registers -clock_pins] {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      incr gates
      continue
    }
    if {$edge ne "rise"} {
      incr falling
      continue
    }
    set macro [expr {[get_property [$pin instance] ref_name] in [flat::setting FLAT_MACROS "fakeram_256x128 fakeram7_64x21"]}]
    foreach clock [list $core_clock $divided_clock] {
      set time [clock_arrival $pin $clock]
      if {$time eq ""} {
        continue
      }
      set owner [flat::owner $pin]
      if {$macro} {
        dict lappend macro_arrivals $clock [flat::ps $time]
        continue
      }
      dict lappend arrivals $clock [list [flat::ps $time] [get_full_name $pin] $owner]
      if {$owner eq "top" && $clock eq $core_clock} {
        lappend top_paths [lreverse [lmap step $::clock_path { get_full_name $step }]]
      }
    }
  }
  if {![dict exists $arrivals $core_clock]} {
    error "no register is clocked by $core_clock"
  }
  if {$falling} {
    lappend lines "$falling registers clocked on the falling edge are left out"
  }
  if {$gates} {
    lappend lines "$gates clock gates and dividers, which drive clocks, are left out"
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
        set time [clock_arrival $load $core_clock]
        if {$time ne ""} {
          lappend inside [flat::ps $time]
        }
      }
    }
    if {![llength $inside]} {
      error "no clock arrives inside $instance at its [lindex $clock_pins 0] pin"
    }
    dict set taps "$instance/[lindex $clock_pins 0]" [tcl::mathfunc::min {*}$inside]
  }
  set found_tap 0
  if {[info exists ::env(TOP_TAP)] && $::env(TOP_TAP) ne ""} {
    set top_tap $::env(TOP_TAP)
  } else {
    set found_tap 1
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
  }
  set pin [sta::find_pin $top_tap]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $top_tap for the top's tap"
  }
  set time [clock_arrival $pin $core_clock]
  if {$time eq ""} {
    error "no $core_clock arrives at the top's tap $top_tap"
  }
  dict set taps "$top_tap (top)" [flat::ps $time]

  # Report the taps and their spread
  lappend lines "H-tree taps at $corner, arrival of the rising edge of $core_clock:"
  dict for {tap time} $taps {
    lappend lines [format "  %-40s %8.2f ps" $tap $time]
  }
  set tap_times [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
  set spread_limit [flat::setting TAP_SPREAD_PS 20]
  lappend lines [format "  spread %.2f ps, limit %s ps at %s" $spread $spread_limit [flat::setting FLAT_SPREAD_CORNERS SS]]
  if {$corner in [flat::setting FLAT_SPREAD_CORNERS SS] && $spread > $spread_limit} {
    lappend misses [format "the H-tree taps spread over %.2f ps at %s" $spread $corner]
  }

  # Report insertion delay and skew at the registers of each clock, by level
  set skew_limit [flat::setting SKEW_PS 100]
  lappend lines "" "Registers at $corner, clock arrival from the clk port:"
  lappend lines [format "  %-10s %-10s %8s %10s %10s" clock level registers "least ps" "most ps"]
  foreach {clock limit} [list $core_clock [flat::setting INSERTION_PS 600] $divided_clock [flat::setting DIVIDED_INSERTION_PS 715]] {
    if {![dict exists $arrivals $clock]} {
      lappend misses "no register is clocked by $clock"
      continue
    }
    set by_level {}
    foreach entry [dict get $arrivals $clock] {
      dict lappend by_level [lindex $entry 2] [lindex $entry 0]
    }
    foreach level [lsort [dict keys $by_level]] {
      set times [dict get $by_level $level]
      lappend lines [format "  %-10s %-10s %8d %10.2f %10.2f" $clock $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    lappend lines [format "  %s: insertion delay %.2f ps at %s (limit %s), skew %.2f ps from %s (limit %s)" \
      $clock $latest $latest_pin $limit $skew $earliest_pin $skew_limit]
    if {$latest > $limit} {
      lappend misses [format "%s reaches %s after %.2f ps at %s, over %s ps" $clock $latest_pin $latest $corner $limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew through the hierarchy is %.2f ps at %s, over %s ps" $clock $skew $corner $skew_limit]
    }
  }
  dict for {clock times} $macro_arrivals {
    lappend lines [format "  %s at %d SRAM clock pins: %.2f to %.2f ps, not judged" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  lappend lines "" "Arrivals are late arrivals with the top's derates, from the clk port with its driving cell."
  lappend lines "A partition's tap is timed at the first cells inside its clk pin."
  if {$found_tap} {
    lappend lines "The top's tap was found as the last pin that its registers' clock paths share; TOP_TAP names the H-tree's own."
  }
} error]} {
  flat::cannot_run $error
}
flat::finish $lines $misses
