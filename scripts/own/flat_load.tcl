# Flat session of the assembly at one corner

namespace eval flat {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable kit_parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
  variable top
  variable corner
  variable partitions {}
  variable top_only 1
  variable filtered 0
  variable reference_lines {}
}

proc flat::say {text} {
  puts "$::flat::name: $text"
  flush stdout
}

# Read level=path pairs from an environment variable
proc flat::pairs {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "$variable is empty: name level=path for every level"
  }
  set found {}
  foreach pair $::env($variable) {
    if {![regexp {^(\w+)=(.+)$} $pair -> level path]} {
      error "cannot read '$pair' in $variable: write level=path"
    }
    if {![file readable $path]} {
      error "$level: no file at $path ($variable)"
    }
    dict set found $level $path
  }
  return $found
}

proc flat::setting {variable {default ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default eq ""} {
    error "$variable is not set"
  }
  return $default
}

# Load the libraries, the netlists, the parasitics and the constraints
proc flat::load {} {
  variable root
  variable kit_parts
  variable top
  variable corner
  variable partitions
  set top [flat::setting FLAT_TOP]
  set corner [flat::setting FLAT_CORNER]
  set netlists [flat::pairs FLAT_NETLISTS]
  set spefs [flat::pairs FLAT_SPEFS]
  set sdcs [flat::setting FLAT_SDC]
  if {![dict exists $netlists $top]} {
    error "FLAT_NETLISTS gives no netlist for the top $top"
  }

  # Read the kit's cells at this corner and the macros' views
  set kit [file join [flat::setting FLOW_HOME] platforms asap7 lib NLDM]
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    foreach part $kit_parts {
      lappend libraries [file join $kit asap7sc7p5t_[format $part $flavour $corner]]
    }
  }
  foreach macro [flat::setting FLAT_MACROS "fakeram_256x128 fakeram7_64x21"] {
    lappend libraries [file join $kit $macro.lib]
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "no Liberty at $library for corner $corner"
    }
  }
  flat::say "reading [llength $libraries] Liberty files for $corner"
  foreach library $libraries {
    read_liberty $library
  }

  # Read the partitions' netlists, then the top's, and link
  dict for {level path} $netlists {
    if {$level ne $top} {
      flat::say "reading the netlist of $level from $path"
      read_verilog $path
    }
  }
  flat::say "reading the netlist of $top from [dict get $netlists $top]"
  read_verilog [dict get $netlists $top]
  link_design $top

  # Find every copy of each partition
  dict for {level path} $netlists {
    if {$level eq $top} {
      continue
    }
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if {![llength $copies]} {
      error "$top holds no instance of $level"
    }
    foreach copy $copies {
      dict set partitions [get_full_name $copy] $level
    }
  }
  flat::say "partitions: [dict keys $partitions]"

  # Read each level's parasitics, a partition's once for every copy
  foreach level [dict keys $netlists] {
    if {![dict exists $spefs $level]} {
      error "FLAT_SPEFS gives no parasitics for $level"
    }
  }
  flat::say "reading the parasitics of $top from [dict get $spefs $top]"
  read_spef [dict get $spefs $top]
  dict for {instance level} $partitions {
    flat::say "reading the parasitics of $level into $instance"
    read_spef -path $instance [dict get $spefs $level]
  }

  # Read the top's constraints from the project root, with the tree built
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  foreach sdc $sdcs {
    flat::say "reading $sdc"
    read_sdc $sdc
  }
  cd $here
  set_propagated_clock [all_clocks]
  flat::report_reference

  # Derate the macros that have only a typical view by 10% each way, as each partition's constraints do
  foreach macro [flat::setting FLAT_MACROS "fakeram_256x128 fakeram7_64x21"] {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
  sta::worst_slack_cmd max
}

# Return the clock pins of the top's own registers: outside every partition, and no macro's
proc flat::own_clock_pins {pins} {
  variable top
  variable partitions
  set macros [flat::setting FLAT_MACROS "fakeram_256x128 fakeram7_64x21"]
  set own {}
  foreach pin $pins {
    if {[flat::owner $pin] eq "top" && [get_property [$pin instance] ref_name] ni $macros} {
      lappend own $pin
    }
  }
  if {![llength $own]} {
    error "no register clock pin of $top lies outside the partitions [dict keys $partitions], so the port delays\
      have no reference"
  }
  return $own
}

# Give the constraints' mean clock arrival (at_mean_arrival, /opt/signoff/sdc.tcl) the top's own registers alone, as
# in the top's sign-off, where the partitions are blocks. Tcl resolves sta::all_registers, called inside
# ::clock_arrival, to this procedure ahead of OpenSTA's.
namespace eval ::clock_arrival::sta {}
proc ::clock_arrival::sta::all_registers {args} {
  set found [::sta::all_registers {*}$args]
  if {!$::flat::top_only} {
    return $found
  }
  if {$args ne "-clock_pins"} {
    error "the mean clock arrival asked for all_registers $args, which the flat session does not narrow to the top"
  }
  incr ::flat::filtered
  return [flat::own_clock_pins $found]
}

# Report the reference of the port delays for each clock, and check that the top's registers gave it
proc flat::report_reference {} {
  variable top
  variable corner
  variable filtered
  variable top_only
  variable reference_lines
  if {![array exists ::clock_arrival::chosen]} {
    error "the constraints set no port delay from at_mean_arrival, so the flat session has no reference to check"
  }
  if {!$filtered} {
    error "at_mean_arrival did not ask for the registers through the flat session's filter, so its mean would be the\
      whole assembly's"
  }
  lappend reference_lines "Port reference at $corner: the mean clock arrival over the register clock pins of $top outside\
    the partitions, as in its sign-off"
  lappend reference_lines [format "  %-10s %-6s %8s %9s %8s %9s %9s  %s" clock corner "top pins" "mean ps" "all pins" \
    "mean ps" "shift ps" "reference pin and its arrival"]
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set top_only 0
    lassign [::clock_arrival::measure $clock] name all_pins all_means
    set top_only 1
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $all_pins]} {
      continue
    }
    if {![dict size $pins]} {
      error "$name reaches [dict size $all_pins] register clock pins, none of them the top's own, so its port delays\
        would count from the clock's edge"
    }
    set reference {}
    foreach key [array names ::clock_arrival::chosen "$name,*"] {
      lappend reference $::clock_arrival::chosen($key)
    }
    dict for {key mean} $means {
      set label [expr {[dict size $means] == 1 ? $corner : $key}]
      set texts {}
      foreach pin $reference {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend texts [format "%s %.2f ps" [get_full_name $pin] [flat::ps [dict get $times $name $key]]]
      }
      set pin_text [expr {[llength $texts] ? [join $texts ", "] : "none"}]
      set all_mean [dict get $all_means $key]
      lappend reference_lines [format "  %-10s %-6s %8d %9.2f %8d %9.2f %+9.2f  %s" $name $label [dict size $pins] \
        [flat::ps $mean] [dict size $all_pins] [flat::ps $all_mean] [flat::ps [expr {$mean - $all_mean}]] $pin_text]
      flat::say [format "%s at %s counts from %.2f ps, the mean over %d clock pins of the top (over all %d: %.2f ps), at %s" \
        $name $label [flat::ps $mean] [dict size $pins] [dict size $all_pins] [flat::ps $all_mean] $pin_text]
    }
  }
  lappend reference_lines "  All pins and their mean count the partitions' registers and SRAMs too, and are given for comparison."
}

# Return the loaded drivers that no parasitics reach
proc flat::unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "cannot read '$line' in the annotation report"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "the annotation report names $name, which is not in the design"
    }
    foreach load [flat::connected $pin] {
      if {[$load is_load]} {
        lappend missing $name
        break
      }
    }
  }
  return $missing
}

# Return the leaf pins on a pin's net, through the hierarchy
proc flat::connected {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_leaf]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Name the level that holds a pin: a partition instance, the top or a port
proc flat::owner {pin} {
  variable partitions
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return port
  }
  dict for {instance level} $partitions {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

proc flat::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Write the report of a check that cannot run, and stop
proc flat::cannot_run {error} {
  flat::say "cannot run: $error"
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set out [open $::env(REPORT) w]
    puts $out "cannot run: $error"
    puts $out "$::flat::name: FAIL"
    close $out
    flat::say "report in $::env(REPORT)"
  }
  flat::say FAIL
  exit 2
}

# Write the report and close with the verdict
proc flat::finish {lines misses} {
  set report [flat::setting REPORT]
  file mkdir [file dirname $report]
  if {[llength $::flat::reference_lines]} {
    set lines [concat $::flat::reference_lines [list ""] $lines]
  }
  set out [open $report w]
  foreach line $lines {
    puts $out $line
  }
  foreach miss $misses {
    puts $out "miss: $miss"
  }
  puts $out "$::flat::name: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
  close $out
  foreach line $lines {
    puts $line
  }
  foreach miss $misses {
    flat::say "miss: $miss"
  }
  flat::say "report in $report"
  if {[llength $misses]} {
    flat::say FAIL
    exit 1
  }
  flat::say PASS
}
