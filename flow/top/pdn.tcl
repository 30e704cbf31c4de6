# ============================================================================
# pdn.tcl : top power grid from M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell and upper grid
# ----------------------------------------------------------------------------
# The rails rise on M3 rather than M5, because M5 in the spine carries the
# wires into the partition pins, which sit on every second M5 track. M8 and
# M9 take the bumps, 40 um apart for each rail, and are the top's supply
# pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198  -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 18.4   -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 18.4   -pitch 40.0 -offset 10.0

# M6 to M7 and M8 to M9 get a wider cut pitch, because the default via
# arrays there break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# The partitions' supply pins are their M5 straps. The core grid's M6 straps
# pass over every copy and land on them.
define_pdn_grid -name partition -macro -cells {epn_part} -voltage_domains CORE -halo 1.08

add_pdn_connect -grid partition -layers {M5 M6}

pdngen
