# Clock latency at the partition's registers

source /opt/signoff/sdc.tcl

# Return the clock pins of the registers that a port path starts or ends at. Clock gates, macros and the ports
# that reach every register (the clock and scan_en) are left out.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set registers [get_full_name $cell] $cell
  }
  set pins {}
  foreach cell [dict values $registers] {
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Return the clock pins of every register, macros and clock gates left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Return the rising clock arrival of each pin at a corner in ps, midway between early and late, as the sign-off
# port budgets count it. An empty corner stands for the only one loaded.
proc clock_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} continue
    if {$corner eq ""} {
      lappend arrivals [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
    } elseif {[dict exists $times clk $corner]} {
      lappend arrivals [expr {[dict get $times clk $corner] * 1e12}]
    }
  }
  return $arrivals
}

# Return {mean min max count} of a list of arrivals
proc arrival_summary {arrivals} {
  if {![llength $arrivals]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Return the clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin [$iterm getName]]
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Write the clock arrivals at each corner to the log and to a file: the port registers against the target, every
# register, the macros, and the worst slew at a clock pin. Names, if given, label the corners.
proc report_clock_arrivals {corners target file {names {}}} {
  set port_pins [port_register_clock_pins]
  set all_pins [register_clock_pins]
  set macro_pins [macro_clock_pins]
  set out [open $file w]
  set lines [list [format "%-8s %-16s %6s %8s %8s %8s %8s" corner registers count "mean/ps" "min/ps" "max/ps" \
    "spread"]]
  if {![llength $names]} {
    set names $corners
  }
  foreach corner $corners label_corner $names {
    foreach {label pins} [list port $port_pins all $all_pins macros $macro_pins] {
      lassign [arrival_summary [clock_arrivals $pins $corner]] mean low high count
      lappend lines [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $label_corner $label $count $mean $low $high \
        [expr {$high - $low}]]
    }
  }
  set worst_slew 0.0
  foreach pin [concat $all_pins $macro_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend lines [format "worst clock pin slew of the corners loaded: %.1f ps" $worst_slew]
  lappend lines "target at the port registers: $target ps"
  foreach line $lines {
    puts "clock: $line"
    puts $out $line
  }
  close $out
}
