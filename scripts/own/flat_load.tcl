# Flat session of the assembly at one corner

namespace eval flat {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable kit_parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
  variable top
  variable corner
  variable partitions {}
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
