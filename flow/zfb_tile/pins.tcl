# Search tile pins

source [file join [file dirname [info script]] .. common pins.tcl]

# Put every pin on the south edge, which the top turns toward the spine. Inputs from the splitter lie west of clk,
# and the ports to and from the blend partition east of it. Each chain runs from its scan_in to its scan_out across
# one half of the tile.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set middle [expr {$die_width / 2}]

place_south_pins {scan_in[0] scan_en rst_n cfg_* tele_* wide_*} 2.0 [expr {$middle - 2.0}]
place_south_pins {scan_out[0] clk scan_in[1]} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_south_pins {rflow_* flow_* warp_* stat_* scan_out[1]} [expr {$middle + 2.0}] [expr {$die_width - 2.0}]
