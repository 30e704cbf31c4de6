# ============================================================================
# pdn.tcl : partition power grid on M1, M2 and M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins, which the top's M6 and M7
# straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.800 -offset 1.188

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro, joined by the core
# grid's M5 straps, which pass over it.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
