# Resistance of M8 and M9 for the final report's drop analysis
#
# The platform gives M8 and M9 no resistance, and the top's grid and bump straps run there, so the flow's static drop
# analysis would stop (PSM-0021). These values, in the units of the platform's setRC.tcl, are the ones that the
# sign-off tool's help on closing gives for M8 and M9 (section "asap7, at 20,000 cells and more"); no signal wire of
# the top runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
puts "final: M8 and M9 given 8.4e-3 and 8.9e-3 ohm a square for the drop analysis"
