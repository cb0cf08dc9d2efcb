# Blend partition pins

source [file join [file dirname [info script]] .. common pins.tcl]

# Put every pin on the south edge, which faces the spine, with the ports of stripes 0 and 1 west of clk and those of
# stripes 2 and 3 east of it, so that each row store and its median lane sit above their own stripe's pins. Each
# chain runs from its scan_in to its scan_out across one half of the partition.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set middle [expr {$die_width / 2}]

place_south_pins {scan_in[0] scan_en rst_n fused_* fw_* flow0_* rflow0_* warp0_* flow1_* rflow1_* warp1_*} \
  1.0 [expr {$middle - 1.0}]
place_south_pins {scan_out[0] clk scan_in[1]} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_south_pins {flow2_* rflow2_* warp2_* flow3_* rflow3_* warp3_* cfg_* stat_* scan_out[1]} \
  [expr {$middle + 1.0}] [expr {$die_width - 1.0}]
