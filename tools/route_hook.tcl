# ============================================================================
# route_hook.tcl : laypnr end-of-run checks after placement
# ============================================================================
# The stages from the clock tree on source this file in place of
# layout_hook.tcl, whose content stamps the floorplan and placement.

# The FF SIMPLE RVT view gives XNOR2 and XOR2 an unconditional A and B arc
# beside the conditional ones, which the SS view lacks. The timer passes it
# by (STA-1122) and times the fast corner on the conditional arcs. The
# end-of-run checks name no corner and take the first one (STA-1556), so
# the flow reports hold at FF itself and stops on a miss.
set route_allow {STA-1122 STA-1556}

switch -- $stage {
    cts     { check_run -allow $route_allow {placement power_grid clocked timed setup hold limits} }
    route   { check_run -allow $route_allow {placement power_grid routed route_violations antennas clocked timed setup hold limits} }
    default { error "route_hook: no checks for stage '$stage'" }
}
