# Power grid of the top level

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps for the top's own cells, mesh on M8 and M9 over the whole L
# The mesh straps of each supply lie 10 um apart and the two supplies 5 um apart, so
# that two straps of its own supply pass under every 16 um bump on the 50 um grid.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 3.8 -pitch 10.0 -offset 5.0 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0 -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from the M8 straps to the partitions' M5 pins
define_pdn_grid -macro -name partitions -cells {zfb_tile zfb_blend} -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078
