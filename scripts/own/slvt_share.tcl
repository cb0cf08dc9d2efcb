# SLVT share of standard cells

source [file join [file dirname [info script]] census.tcl]

set misses {}
set lines {}

# Count every level
if {[catch {
  set limit_pct $::env(SLVT_LIMIT_PCT)
  set levels [census::read_levels]
  set top [census::top_level $levels]
  if {$top ne ""} {
    set copies [census::copies $levels $top]
  }
} error]} {
  census::cannot_run slvt_share $error
}

# Judge each level
lappend lines [format "%-16s %8s %8s %8s %8s %8s %8s" level cells SLVT LVT RVT other "SLVT %"]
dict for {level counts} $levels {
  set cells [dict get $counts cells]
  if {$cells == 0} {
    lappend misses "$level has no standard cell"
    continue
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  lappend lines [format "%-16s %8d %8d %8d %8d %8d %8.2f" $level $cells \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] \
    [expr {[dict get $counts other] + [dict get $counts SRAM]}] $share]
  if {[dict size [dict get $counts others]]} {
    lappend lines "  $level masters of no known flavour: [dict get $counts others]"
  }
  if {$share > $limit_pct} {
    lappend misses [format "%s has %.2f%% SLVT cells, above %s%%" $level $share $limit_pct]
  }
}

# Judge the assembly, each partition counted once for every copy
if {$top ne ""} {
  set cells [census::assembled $levels $top $copies cells]
  set slvt [census::assembled $levels $top $copies SLVT]
  set share [expr {100.0 * $slvt / $cells}]
  lappend lines [format "%-16s %8d %8d %8s %8s %8s %8.2f" assembly $cells $slvt "" "" "" $share]
  lappend lines "  copies in $top: $copies"
  if {$share > $limit_pct} {
    lappend misses [format "the assembly has %.2f%% SLVT cells, above %s%%" $share $limit_pct]
  }
}

lappend lines "Cells are standard cells with a signal pin, without fill, tap and decap cells. Limit: $limit_pct% SLVT."
census::finish slvt_share $lines $misses
