# ============================================================================
# eco_hook.tcl : laypnr repair and checks of the partition ECO
# ============================================================================
# The ECO stages source this file in place of route_hook.tcl, whose content
# stamps the frozen clock tree and route stages.

# The same messages pass as at the frozen route stage (route_hook.tcl):
# the FF XNOR2 and XOR2 arcs, the end checks' first corner, the M5 and Pad
# density rules and the kit's missing antenna rules.
set route_allow {STA-1122 STA-1556 DRT-9890 ANT-9700}

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# One round only, held to the cells that the caller leaves free of
# dont_touch, with every net extracted exactly as at the frozen route stage.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] -design_args {-slew_margin 20} \
        -route_args {-droute_time_limit 300}
}

# Setup repair of the new cone on placement estimates. It moves no placed
# cell and leaves the clock tree as it stands.
proc repair_new_logic {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again \
        -skip_gate_cloning
}

proc extract_for_timing {rules} {
    extract_parasitics -for_timing -exact -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# End-of-run checks
# ----------------------------------------------------------------------------
switch -- $stage {
    eco     { check_run -allow $route_allow {placement power_grid routed route_violations antennas clocked timed setup hold limits} }
    eco_metal { check_run -allow $route_allow {placement power_grid routed route_violations antennas clocked timed setup hold limits} }
    default { error "eco_hook: no checks for stage '$stage'" }
}
