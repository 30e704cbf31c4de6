# ============================================================================
# eco_parasitics.tcl : extracted wires of the ECO partition
# ============================================================================

source flow/part/setup.tcl

set stage eco
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/part/corners.tcl
read_db $::env(ECO_PART_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The same rules and extraction as the partition's route stage, whose
# parasitics the frozen views were written from.
extract_for_timing $platform/rcx_patterns.rules
write_spef $::env(ECO_PART_SPEF)

puts [format "eco_parasitics: %s written, setup at SS WNS %.1f ps, hold at FF WNS %.1f ps" \
    $::env(ECO_PART_SPEF) [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
