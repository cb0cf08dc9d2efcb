# The routed ECO of the top (flow/common/route_eco.tcl), with the H-tree's wires shielded from its detailed route
# (htree_shield.tcl) and the hold buffers that make a setup miss made smaller before its hold repair (hold_trim.tcl)
source [file join [file dirname [info script]] htree_shield.tcl]
set htree_shield::drop_access_points 0
source [file join [file dirname [info script]] hold_trim.tcl]
if {[info commands ::hold_trim::repair_timing] eq ""} {
  rename ::repair_timing ::hold_trim::repair_timing
  proc ::repair_timing {args} {
    if {"-hold" in $args} {
      hold_trim::run
    }
    uplevel 1 [list ::hold_trim::repair_timing {*}$args]
  }
}
source [file join [file dirname [info script]] .. common route_eco.tcl]
