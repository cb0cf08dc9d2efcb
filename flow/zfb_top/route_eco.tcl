# The routed ECO of the top (flow/common/route_eco.tcl), with the hold buffers that make a setup miss made smaller
# before its hold repair (hold_trim.tcl). The H-tree's shield (htree_shield.tcl) is not used here: with it, run 024's
# ECO router stopped twice with DRT-1231 (no access point on the SE pin of an unchanged warp-repeater register),
# with the access points of the routed base kept and with them dropped; the signal route, which routes every net,
# uses it. The ECO routes only the nets of the cells that it changed.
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
# With ECO_ACCESS_PINS set (pins named by the router's DRT-1231 in an earlier try of this ECO, as INSTANCE/PIN), the
# nets of those pins lose their wires too just before the global route is updated, so that the router routes them
# again with the changed nets (top.mk's top-route-eco tries up to three times, adding the pins that each try names)
if {[info commands ::route_eco_access::global_route] eq ""} {
  namespace eval route_eco_access {}
  rename ::global_route ::route_eco_access::global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && [info exists ::env(ECO_ACCESS_PINS)]} {
      set block [ord::get_db_block]
      foreach name $::env(ECO_ACCESS_PINS) {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          utl::error FLW 971 "route_eco: no instance for the pin $name of ECO_ACCESS_PINS"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          utl::error FLW 972 "route_eco: no connected pin $name of ECO_ACCESS_PINS"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "route_eco: [$net getName] routed again, since the router found no access point on $name"
      }
    }
    uplevel 1 [list ::route_eco_access::global_route {*}$args]
  }
}
source [file join [file dirname [info script]] .. common route_eco.tcl]
