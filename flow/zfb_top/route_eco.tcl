# The routed ECO of the top (flow/common/route_eco.tcl), with the hold buffers that make a setup miss made smaller
# before its hold repair (hold_trim.tcl). The H-tree's shield (htree_shield.tcl) is not used here: with it, run 024's
# ECO router stopped twice with DRT-1231 (no access point on the SE pin of an unchanged warp-repeater register),
# with the access points of the routed base kept and with them dropped; the signal route, which routes every net,
# uses it. The ECO routes only the nets of the cells that it changed, and those of pins that an earlier try's router
# found no access point on (ECO_ACCESS_PINS_FILE).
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
