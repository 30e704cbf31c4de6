# ============================================================================
# layout_hook.tcl : laypnr end-of-run checks for each layout stage
# ============================================================================
# The flow sets $stage before it sources this file. Under --no-guess the run
# then ends with the checks named here. Hold, pulse width and clock slew wait
# for the clock tree.

switch -- $stage {
    floorplan { check_run {power_grid} }
    place     { check_run {placement power_grid clocked timed} }
    default   { error "layout_hook: no checks for stage '$stage'" }
}
