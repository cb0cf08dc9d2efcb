# Flat timing of the assembly

source [file join [file dirname [info script]] flat_load.tcl]
set ::flat::name flat_timing

set lines {}
set misses {}
if {[catch {
  flat::load
  set corner $::flat::corner

  # Check that every loaded net has parasitics and every register a clock
  set missing [flat::unannotated]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
  }
  sta::redirect_string_begin
  check_setup -no_clock -loops -generated_clocks
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    lappend misses "check_setup at $corner: [lindex [split $problems \n] 0]"
    lappend lines "check_setup at $corner:" {*}[lrange [split $problems "\n"] 0 20]
  }

  # Measure the worst and total slack of the whole assembly
  lappend lines [format "%-6s %-6s %12s %12s %10s" corner check "WNS ps" "TNS ps" violations]
  set summary {}
  foreach {check side} {setup max hold min} {
    set worst [flat::ps [sta::worst_slack_cmd $side]]
    set total [flat::ps [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    dict set summary $check $worst
    lappend lines [format "%-6s %-6s %12.2f %12.2f %10d" $corner $check $worst $total $count]
  }
  flat::say "worst setup [format %.2f [dict get $summary setup]] ps, worst hold [format %.2f [dict get $summary hold]] ps"

  # Gather the start points of each level: ports, the top's registers and each partition's
  set clock_pins [flat::setting FLAT_CLOCK_PINS clk]
  set starts [dict create port [all_inputs -no_clocks]]
  foreach pin [all_registers -clock_pins] {
    dict lappend starts [flat::owner $pin] $pin
  }

  # List the boundary paths by pair of levels, the worst for each endpoint
  set pairs {}
  dict for {instance level} $::flat::partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[$pin port_name] in $clock_pins} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
    set queries {}
    dict for {origin pins} $starts {
      if {$origin ne $instance && [llength $inputs]} {
        lappend queries $pins $inputs
      }
    }
    if {[dict exists $starts $instance] && [llength $outputs]} {
      lappend queries [dict get $starts $instance] $outputs
    }
    foreach {from_pins through_pins} $queries {
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -from $from_pins -through $through_pins -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set from [flat::owner [[[$end path] start_path] pin]]
          set to [flat::owner [$end pin]]
          if {$from eq $to || ($from ne $instance && $to ne $instance && $to ni [dict keys $::flat::partitions])} {
            continue
          }
          set key [list $from $to $check]
          set slack [flat::ps [$end slack]]
          set endpoint [get_full_name [$end pin]]
          if {![dict exists $pairs $key]} {
            dict set pairs $key [dict create worst $slack endpoint $endpoint ends {} failing {}]
          } elseif {$slack < [dict get $pairs $key worst]} {
            dict set pairs $key worst $slack
            dict set pairs $key endpoint $endpoint
          }
          if {[dict exists $pairs $key ends $endpoint]} {
            set slack [expr {min($slack, [dict get $pairs $key ends $endpoint])}]
          }
          dict set pairs $key ends $endpoint $slack
          if {$slack < 0} {
            dict set pairs $key failing $endpoint 1
          }
        }
      }
    }
  }
  lappend lines "" "Boundary paths at $corner, the worst path to each endpoint:"
  lappend lines [format "%-10s %-10s %-6s %10s %10s %8s  %s" from to check "worst ps" endpoints failing "worst endpoint"]
  foreach key [lsort -dictionary [dict keys $pairs]] {
    lassign $key from to check
    set entry [dict get $pairs $key]
    lappend lines [format "%-10s %-10s %-6s %10.2f %10d %8d  %s" $from $to $check [dict get $entry worst] \
      [dict size [dict get $entry ends]] [dict size [dict get $entry failing]] [dict get $entry endpoint]]
  }
  if {![dict size $pairs]} {
    error "no timed path crosses a partition boundary"
  }

  # Judge setup at the slow corner and hold at every corner
  set setup_corners [flat::setting FLAT_SETUP_CORNERS SS]
  if {$corner in $setup_corners && [dict get $summary setup] < 0} {
    lappend misses [format "setup fails at %s, worst %.2f ps" $corner [dict get $summary setup]]
  }
  if {[dict get $summary hold] < 0} {
    lappend misses [format "hold fails at %s, worst %.2f ps" $corner [dict get $summary hold]]
  }
  lappend lines "" "Setup is judged at [join $setup_corners {, }], hold at every corner, flat with the top's constraints and 5% OCV."
} error]} {
  flat::cannot_run $error
}
flat::finish $lines $misses
