# Utilization of the partitions and the L outline

source [file join [file dirname [info script]] census.tcl]

set misses {}
set lines {}

# Count every level
if {[catch {
  set minimum {}
  if {[info exists ::env(UTIL_MIN_PCT)]} {
    foreach pair $::env(UTIL_MIN_PCT) {
      if {![regexp {^(\w+)=([0-9.]+)$} $pair -> level value]} {
        error "cannot read '$pair' in UTIL_MIN_PCT: write level=percent"
      }
      dict set minimum $level $value
    }
  }
  set levels [census::read_levels]
  set top [census::top_level $levels]
  if {$top ne ""} {
    set copies [census::copies $levels $top]
  }
} error]} {
  census::cannot_run utilization $error
}

# Judge each level's core
lappend lines [format "%-16s %12s %12s %12s %12s %8s %8s" level "cell um2" "tap um2" "macro um2" "core um2" "util %" "least %"]
dict for {level counts} $levels {
  set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
  set core [dict get $counts core_area]
  set least ""
  if {[dict exists $minimum $level]} {
    set least [dict get $minimum $level]
  }
  if {$core <= 0} {
    lappend misses "$level has no core area"
    continue
  }
  set util [expr {100.0 * $used / $core}]
  lappend lines [format "%-16s %12.2f %12.2f %12.2f %12.2f %8.2f %8s" $level [dict get $counts cell_area] \
    [dict get $counts tap_area] [dict get $counts macro_area] $core $util $least]
  if {[dict get $counts unplaced]} {
    lappend misses "$level has [dict get $counts unplaced] unplaced instances"
  }
  if {$least ne "" && $util < $least} {
    lappend misses [format "%s is at %.2f%% utilization, below its starting utilization of %s%%" $level $util $least]
  }
}

# Measure the assembly over the L outline, the bounding box less the notch
if {$top ne ""} {
  set counts [dict get $levels $top]
  set die [dict get $counts die_area]
  set outline [dict get $counts outline_area]
  if {[info exists ::env(NOTCH)] && $::env(NOTCH) ne ""} {
    set notch $::env(NOTCH)
  } else {
    set notch [dict get $counts notch]
  }
  if {abs($outline - $die) > 1e-6} {
    set l_area $outline
    lappend lines [format "%s outline: a polygon of %.2f um2 in a bounding box of %.2f um2" $top $outline $die]
  } elseif {[llength $notch] == 4} {
    lassign $notch x0 y0 x1 y1
    set l_area [expr {$die - ($x1 - $x0) * ($y1 - $y0)}]
    lappend lines [format "%s outline: bounding box %.2f um2 less the notch (%.3f %.3f) to (%.3f %.3f), %.2f um2" \
      $top $die $x0 $y0 $x1 $y1 $l_area]
  } else {
    census::cannot_run utilization "$top has no notch, neither a polygon outline nor a hard blockage at its northeast corner (NOTCH gives one)"
  }

  # Add the top's own cells and SRAMs, and every partition's once for every copy
  set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area]}]
  dict for {name number} [dict get $counts macros] {
    if {![dict exists $copies $name]} {
      set used [expr {$used + $number * [dict get $counts macro_each $name]}]
    }
  }
  dict for {level number} $copies {
    set partition [dict get $levels $level]
    set used [expr {$used + $number * ([dict get $partition cell_area] + [dict get $partition tap_area] + [dict get $partition macro_area])}]
  }
  lappend lines [format "%-16s %12s %12s %12s %12.2f %8.2f" assembly "" "" "" $l_area [expr {100.0 * $used / $l_area}]]
  lappend lines "  copies in $top: $copies"
}

lappend lines "Utilization is standard-cell, tap and macro area over core area, as the sign-off placement figure counts it."
census::finish utilization $lines $misses
