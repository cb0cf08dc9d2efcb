# Partition power grid on M1 to M5

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails on M1 and M2 along the rows, and M5 straps across the whole core, which are the
# partition's supply pins for the top
# The M5 pairs repeat every 2.7 um. At 5.4 um the rows ending at a macro's halo hung up to 4.5 um past the last
# strap, and the clock buffers that sit there dropped 7.7 mV; a 64x21 macro met a single strap of each supply.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# PDN_M5_OFFSET moves the straps, so that a partition whose width is no whole number of periods ends its rows
# equally close to a pair at both core edges (0.3 unless given)
set m5_offset [expr {[info exists ::env(PDN_M5_OFFSET)] ? $::env(PDN_M5_OFFSET) : 0.3}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grid: the macros' M4 supply straps join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
