# Power grid of the top level

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps for the top's own cells, mesh on M8 and M9 over the whole L
# The M9 straps of each supply lie 10 um apart and the two supplies 5 um apart, so
# that two straps of its own supply pass under every 16 um bump on the 50 um grid.
# The M8 straps lie 5 um apart for each supply, because the partitions' current
# reaches the mesh along their 0.12 um M5 pin straps, and with 10 um the M5 run to
# the nearest M8 strap of a supply carried 22 mV of the drop at tile 3 (run 015).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 5.0 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0 -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from the M8 straps to the partitions' M5 pins
# The halo's north and south edges lie between two rails. On the rails themselves, as
# with 0.54 um, they cut the channel's VSS straps short of its outer VSS rails, which
# then fed the top's cells along the spine over M1 and M2 from few vias (60.8 mV, run 015).
define_pdn_grid -macro -name partitions -cells {zfb_tile zfb_blend} -voltage_domains CORE \
  -halo {1.08 0.405 1.08 0.405}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078
