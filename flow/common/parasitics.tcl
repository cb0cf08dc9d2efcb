# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's 51 ohm/um is nearly three times the 19 of M5
# and would make the tree builder stack buffers for a delay that routing never shows.
set_wire_rc -clock -layer M5
