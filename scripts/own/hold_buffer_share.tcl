# Hold-buffer share of standard-cell area

source [file join [file dirname [info script]] census.tcl]

set misses {}
set lines {}

# Count every level
if {[catch {
  set limit_pct $::env(HOLD_LIMIT_PCT)
  set levels [census::read_levels]
  set top [census::top_level $levels]
  if {$top ne ""} {
    set copies [census::copies $levels $top]
  }
} error]} {
  census::cannot_run hold_buffer_share $error
}

# Judge each level
lappend lines [format "%-16s %8s %12s %12s %8s" level buffers "buffer um2" "cell um2" "share %"]
dict for {level counts} $levels {
  set cell_area [dict get $counts cell_area]
  if {$cell_area <= 0} {
    lappend misses "$level has no standard cell"
    continue
  }
  set share [expr {100.0 * [dict get $counts hold_area] / $cell_area}]
  lappend lines [format "%-16s %8d %12.2f %12.2f %8.2f" $level [dict get $counts hold_count] \
    [dict get $counts hold_area] $cell_area $share]
  if {[dict size [dict get $counts hold_masters]]} {
    lappend lines "  $level hold buffer masters: [dict get $counts hold_masters]"
  }
  if {$share > $limit_pct} {
    lappend misses [format "%s has %.2f%% of its cell area in hold buffers, above %s%%" $level $share $limit_pct]
  }
}

# Judge the assembly, each partition counted once for every copy
if {$top ne ""} {
  set hold_count [census::assembled $levels $top $copies hold_count]
  set hold_area [census::assembled $levels $top $copies hold_area]
  set cell_area [census::assembled $levels $top $copies cell_area]
  set share [expr {100.0 * $hold_area / $cell_area}]
  lappend lines [format "%-16s %8d %12.2f %12.2f %8.2f" assembly $hold_count $hold_area $cell_area $share]
  lappend lines "  copies in $top: $copies"
  if {$share > $limit_pct} {
    lappend misses [format "the assembly has %.2f%% of its cell area in hold buffers, above %s%%" $share $limit_pct]
  }
}

lappend lines "Hold buffers are instances named [census::hold_pattern]: repair_timing -hold names its buffers hold<N>, and the\
  partitions' input stage (flow/common/cts_finish.tcl) names its delay cells and buffers input_hold_<N>, and the top's\
  divider pad (flow/zfb_top/cts_finish.tcl) names its delay cells divider_hold_<N>."
lappend lines "Cell area is that of standard cells with a signal pin, without fill, tap and decap cells. Limit: $limit_pct%."
census::finish hold_buffer_share $lines $misses
