# Hold buffers that make a setup miss, made smaller before the routed ECO's hold repair
#
# The clock-tree stage repairs hold at FF on placement estimates. In run 024 it put a hold buffer (hold2893,
# HB4xp67) on the port s_axil_awvalid, where the combinational AXI4-Lite paths to s_axil_wready and s_axil_awready
# start: 54.6 ps at FF where about 20 ps would have met the 15 ps margin, and 134.5 ps at SS, so that after the route
# those paths missed setup at SS by 81.0 ps (flow session on the routed base). The routed ECO's hold repair adds
# buffers but never takes one out. So before it runs, every hold buffer (a cell of the HB family) on a path that
# misses setup at the slow corner becomes the smallest buffer of the same threshold; the hold repair that follows
# weighs setup (-setup_margin 0) and gives the path back the hold delay that it still needs, where setup allows.
# The resized cells are legalized and their nets routed again with the ECO's other changes.

namespace eval hold_trim {
  variable buffer_pattern {^HB[0-9]+xp[0-9]+_ASAP7_75t_(\w+)$}
  variable replacement BUFx2_ASAP7_75t_
}

# Resize the hold buffers on setup-failing paths at the slow corner, and return how many were resized
proc hold_trim::run {} {
  variable buffer_pattern
  variable replacement
  set slow [lindex $::env(CORNERS) 0]
  set resized [dict create]
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -corner $slow -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1] {
    incr paths
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $resized $name]} continue
      set master [get_property $inst ref_name]
      if {![regexp $buffer_pattern $master -> threshold]} continue
      set target [get_lib_cells */$replacement$threshold]
      if {[llength $target] == 0} {
        utl::error FLW 970 "hold_trim: no $replacement$threshold to replace $name ($master)"
      }
      replace_cell $inst [lindex $target 0]
      dict set resized $name $master
      puts "hold_trim: $name $master to $replacement$threshold, on a path to\
        [get_full_name [get_property $path_end endpoint]] with [format %.1f [get_property $path_end slack]] ps at $slow"
    }
  }
  puts "hold_trim: [dict size $resized] hold buffers made smaller on $paths setup-failing paths at $slow"
  return [dict size $resized]
}
