# ============================================================================
# route_hook.tcl : laypnr routed repair and checks after placement
# ============================================================================
# The stages from the clock tree on source this file in place of
# layout_hook.tcl, whose content stamps the floorplan and placement.

# The FF SIMPLE RVT view gives XNOR2 and XOR2 an unconditional A and B arc
# beside the conditional ones, which the SS view lacks. The timer passes it
# by (STA-1122) and times the fast corner on the conditional arcs. The
# end-of-run checks name no corner and take the first one (STA-1556), so
# the flow reports hold at FF itself and stops on a miss.
set route_allow {STA-1122 STA-1556}

# The router holds no step for the window density rules of M5 and Pad
# (DRT-9890), and --no-guess stops the stage on that message. Density is
# left to fill at the top and is reported as unchecked for the partition.
lappend route_allow DRT-9890

# The kit's technology LEF has no antenna rules, so check_antennas reports
# ANT-9700 and finds nothing. The antennas check stays listed for kits that
# have rules.
lappend route_allow ANT-9700

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Three rounds, each reroute held to five minutes. Every net is extracted
# exactly: the selective default priced the scan enable tree roughly, and
# sign-off then found 138 of its pins over the slew limit at SS that the
# repair had passed. Slew is repaired with a 20% margin for the same reason,
# and on the nets of ports under case analysis too (scan_en, test_mode),
# which repair otherwise leaves with all their loads.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] -design_args {-slew_margin 20 -case_ports} \
        -route_args {-droute_time_limit 300}
}

# Extraction for the stage's own reports and the parasitics it writes.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -exact -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# End-of-run checks
# ----------------------------------------------------------------------------
switch -- $stage {
    cts     { check_run -allow $route_allow {placement power_grid clocked timed setup hold limits} }
    route   { check_run -allow $route_allow {placement power_grid routed route_violations antennas clocked timed setup hold limits} }
    default { error "route_hook: no checks for stage '$stage'" }
}
