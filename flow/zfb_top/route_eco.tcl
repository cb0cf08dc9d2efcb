# The routed ECO of the top (flow/common/route_eco.tcl), with the H-tree's wires shielded from its detailed route
# (htree_shield.tcl). The flow does not use it yet: see htree_shield.tcl.
source [file join [file dirname [info script]] htree_shield.tcl]
source [file join [file dirname [info script]] .. common route_eco.tcl]
