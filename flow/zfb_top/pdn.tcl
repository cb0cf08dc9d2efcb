# Power grid of the top level

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps for the top's own cells, mesh on M8 and M9 over the whole L
# The M8 and M9 straps of each supply lie 5 um apart, 1.5 um wide with 1 um between
# the supplies, which the wide-metal spacing asks for; so at least three straps of a
# supply pass under every 16 um bump on the 50 um grid, and every partition pin strap
# meets a stack of its supply within 2.5 um of any row. With straps 10 um apart the
# M5 run to the nearest M8 strap carried 22 mV of the drop at tile 3 (run 015). M9 is
# held under its 2 um maximum width.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0 -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Limit the stacks onto the channel straps to three cuts a side. They feed only the
# top's own cells, and full stacks under every M8 strap would block over half of the
# spine's M6 tracks, which the trunk and the buses need.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 3 -max_columns 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from the M8 straps to the partitions' M5 pins
# The halo's north and south edges lie between two rails. On the rails themselves, as
# with 0.54 um, they cut the channel's VSS straps short of its outer VSS rails, which
# then fed the top's cells along the spine over M1 and M2 from few vias (60.8 mV, run 015).
define_pdn_grid -macro -name partitions -cells {zfb_tile zfb_blend} -voltage_domains CORE \
  -halo {1.08 0.405 1.08 0.405}
# Hold each stack to six rows of cuts under the 1.5 um strap. Full stacks under every M8 strap blocked every M6
# track across it, and eight gcells over the partitions came one M6 track short in global routing (run 016).
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
