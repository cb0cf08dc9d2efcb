# Divided clock timing with both corners loaded

# With two corners in one session, OpenSTA gives axil_clk the fast corner's source latency on every early path and the
# slow corner's on every late one, and it drops the common-path credit between clk and axil_clk. set_corner_timing
# sets each corner's own latency instead, partly as source latency and partly as a delay on the clock's first net,
# and gives the credit back as inter-clock uncertainty at the fast corner's smaller size. Call it after the SDC and
# the parasitics and after any change to the clock tree, and call clear_corner_timing before a stage writes its SDC,
# because the written source latency alone would give the slow corner the fast corner's latency.

namespace eval corner_timing {
  variable clock_name axil_clk
}

# Return {arrival tag} of the one path at a pin whose tag matches, for a corner, transition and side
proc corner_timing::arrival {pin corner edge side pattern} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [regexp -- $pattern [$path tag]]} {
      lappend found [list [$path arrival] [$path tag]]
    }
  }
  $paths finish
  if {[llength $found] != 1} {
    error "corner_timing: [llength $found] arrivals at [get_full_name $pin] ($corner $edge $side), one expected"
  }
  return [lindex $found 0]
}

# Return the delay of a timing edge's arc that ends in a transition, at a corner and side
proc corner_timing::arc_delay {edge transition corner side} {
  foreach arc [$edge timing_arcs] {
    if {[$arc to_edge_name] eq $transition} {
      return [$edge arc_delay $arc [sta::find_scene $corner] $side]
    }
  }
  error "corner_timing: no arc ending in $transition"
}

# Undo the correction
proc clear_corner_timing {} {
  set clock [get_clocks $corner_timing::clock_name]
  unset_clock_latency -source $clock
  sta::remove_delay_slew_annotations
  if {[info exists corner_timing::master]} {
    set master [get_clocks $corner_timing::master]
    foreach {from to} [list $master $clock $clock $master] {
      unset_clock_uncertainty -from $from -to $to -setup
      unset_clock_uncertainty -from $from -to $to -hold
    }
  }
}

# Set each corner's own latency on axil_clk
proc set_corner_timing {} {
  if {[llength $::env(CORNERS)] != 2} {
    error "corner_timing: CORNERS must name a slow and a fast corner"
  }
  lassign $::env(CORNERS) slow fast
  set clock [get_clocks $corner_timing::clock_name]
  set clock_pin [get_property $clock sources]
  set buffer_input [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
  set buffer_edge [get_timing_edges -from $buffer_input -to $clock_pin]
  set loads [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]

  # Clear the last correction
  clear_corner_timing
  sta::worst_slack_cmd max

  # Find the divider and its branch point
  lassign [corner_timing::arrival $buffer_input $slow rise max {^\S+ \S+ \S+ \S+ \^ clk_src}] arrival tag
  set master [get_clocks [lindex $tag 3]]
  set corner_timing::master [get_full_name $master]
  set register_pin [get_pins [lindex $tag [expr {[lsearch $tag crpr_pin] + 1}]]]
  set branch_pin [get_pins -of_objects [get_nets -of_objects $register_pin] -filter "direction == output"]
  set branch_edge [get_timing_edges -from $branch_pin -to $register_pin]
  set master_pattern "^\\S+ \\S+ \\S+ [get_full_name $master] \\^ \\(clock prop\\)"
  set clock_pattern "^\\S+ \\S+ \\S+ [get_full_name $clock] \\S+ \\(clock prop\\)"

  # Measure the derates
  # The cell derate comes from the latency that OpenSTA kept, the earliest for min and the latest for max.
  foreach side {min max} {
    foreach corner [list $slow $fast] {
      set at_buffer($corner) [lindex [corner_timing::arrival $buffer_input $corner rise $side \
        {^\S+ \S+ \S+ \S+ \^ clk_src}] 0]
    }
    set kept [expr {($side eq "min") == ($at_buffer($fast) < $at_buffer($slow)) ? $fast : $slow}]
    set used [expr {[lindex [corner_timing::arrival $clock_pin $kept rise $side $clock_pattern] 0] - \
      [$clock time rise]}]
    set cell_derate($side) [expr {($used - $at_buffer($kept)) / \
      [corner_timing::arc_delay $buffer_edge rise $kept $side]}]
    set wire [expr {[lindex [corner_timing::arrival $register_pin $slow rise $side $master_pattern] 0] - \
      [lindex [corner_timing::arrival $branch_pin $slow rise $side $master_pattern] 0]}]
    set net_derate($side) [expr {$wire / [corner_timing::arc_delay $branch_edge rise $slow $side]}]
  }

  # Measure each corner's latency at the clock pin
  foreach arc [$buffer_edge timing_arcs] {
    set edge [$arc to_edge_name]
    foreach corner [list $slow $fast] {
      foreach side {min max} {
        set data [lindex [corner_timing::arrival $buffer_input $corner [$arc from_edge_name] $side \
          {^\S+ \S+ \S+ \S+ \^ clk_src}] 0]
        set latency($corner,$side,$edge) [expr {$data + \
          [$buffer_edge arc_delay $arc [sta::find_scene $corner] $side] * $cell_derate($side)}]
      }
    }
  }

  # Measure the common-path credit at the branch point
  set credit ""
  foreach corner [list $slow $fast] {
    set spread [expr {[lindex [corner_timing::arrival $branch_pin $corner rise max $master_pattern] 0] - \
      [lindex [corner_timing::arrival $branch_pin $corner rise min $master_pattern] 0]}]
    if {$credit eq "" || $spread < $credit} {
      set credit $spread
    }
  }

  # Read back the SDC's clock uncertainty
  close [file tempfile written .sdc]
  write_sdc -no_timestamp $written
  set stream [open $written]
  set constraints [read $stream]
  close $stream
  file delete $written
  foreach target [list $master $clock] {
    foreach check {setup hold} {
      if {![regexp -line "^set_clock_uncertainty -$check (\\S+) [get_full_name $target]\$" $constraints -> value]} {
        error "corner_timing: the SDC sets no $check uncertainty on [get_full_name $target]"
      }
      set uncertainty($target,$check) $value
    }
  }

  # Set the source latency
  # Its spread is the wider corner's, because a port delay with a reference pin counts from the pin's arrival less
  # this latency, so the other corner reads those ports pessimistic rather than optimistic.
  foreach edge {rise fall} {
    set spread [expr {max($latency($slow,max,$edge) - $latency($slow,min,$edge), \
      $latency($fast,max,$edge) - $latency($fast,min,$edge))}]
    set late [expr {min($latency($slow,max,$edge), $latency($fast,max,$edge), \
      $latency($slow,min,$edge) + $spread, $latency($fast,min,$edge) + $spread)}]
    set source(min) [expr {$late - $spread}]
    set source(max) $late
    set_clock_latency -source -$edge -early [sta::time_sta_ui $source(min)] $clock
    set_clock_latency -source -$edge -late [sta::time_sta_ui $source(max)] $clock

    # Add the rest on the first net
    foreach corner [list $slow $fast] {
      foreach side {min max} {
        set rest [expr {$latency($corner,$side,$edge) - $source($side)}]
        foreach load $loads {
          set wire_edge [get_timing_edges -from $clock_pin -to $load]
          set wire [corner_timing::arc_delay $wire_edge $edge $corner $side]
          set_assigned_delay -net -$edge -$side -scene $corner -from $clock_pin -to $load \
            [sta::time_sta_ui [expr {$wire + $rest / $net_derate($side)}]]
        }
        puts [format "corner_timing: %s %s %s latency %.1f ps at %s" [get_full_name $clock] $edge $side \
          [sta::time_sta_ui $latency($corner,$side,$edge)] $corner]
      }
    }
  }

  # Credit the common path between the clocks
  set credit [sta::time_sta_ui $credit]
  foreach {from to} [list $master $clock $clock $master] {
    foreach check {setup hold} {
      set_clock_uncertainty -from $from -to $to -$check [expr {$uncertainty($to,$check) - $credit}]
    }
  }
  puts [format "corner_timing: %.1f ps of shared tree credited between %s and %s" $credit [get_full_name $master] \
    [get_full_name $clock]]
}

set_corner_timing
