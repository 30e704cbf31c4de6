# ============================================================================
# route.tcl : top global and detailed routing, fill and final views
# ============================================================================

source flow/top/setup.tcl

set stage route
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/top/corners.tcl
read_db $top_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

set block [ord::get_db_block]

proc report_slack {step} {
    puts [format "route: %-14s setup at SS WNS %.1f ps, TNS %.1f ps, hold at FF WNS %.1f ps" $step \
        [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
}

proc marker_count {report} {
    set count 0
    if {[file exists $report]} {
        set source [open $report]
        foreach line [split [read $source] \n] {
            if {[string match violation* [string trim $line]]} { incr count }
        }
        close $source
    }
    return $count
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use M2 to M7. M8 and M9 carry only the grid from the bumps.
set congestion_report $top_dir/4_route_congestion.rpt

# A few overflowed edges are left to the detailed router, as in the
# partition. The repaired route of the top left one, at the west edge of
# u_part1 just north of the spine band, where a wire steps from the channel
# onto the partition's M6.
set overflow_limit 8

proc route_globally {step} {
    global congestion_report
    file delete -force $congestion_report
    global_route -allow_congestion -congestion_report_file $congestion_report
    set edges [marker_count $congestion_report]
    puts "route: $step overflow on $edges gcell edges"
    if {$edges > $::overflow_limit} {
        error "route: $edges gcell edges over capacity after $step"
    }
}

route_globally "global route"
estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup is repaired 30 ps past zero. Flat timing across both levels read the
# hyperprior paths into u_part3 22 ps worse than the top's own timing on the
# partition views (-4.8 ps against +17.3 ps), so the top keeps that much
# more in hand. Slew is left to the repair on routed wires: on global routes
# repair_design added 15,759 buffers, most to sharpen the edges of nets into
# or over the partitions, and they overflowed the channels between them.
set setup_margin 30
set hold_margin   5

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_port_buffers route
detailed_placement
check_placement -verbose

route_globally "repair"
estimate_parasitics -global_routing
report_slack "repaired"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report $top_dir/4_route_drc.rpt

detailed_route -top_routing_layer M7 -output_drc $drc_report -verbose 1

if {[marker_count $drc_report] == 0} {
    repair_routed $setup_margin $hold_margin $platform/rcx_patterns.rules
    detailed_route -top_routing_layer M7 -output_drc $drc_report -verbose 1
}

if {[hold_port_buffers route 0] > 0} {
    error "route: routed repair left input ports with logic ahead of a buffer"
}
set antenna_count [check_antennas -report_file $top_dir/4_route_antenna.rpt]
set wiring_faults [check_wiring]

save_stage 4_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $top_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The partition copies are timed by their views, so this is the top's own
# timing. Flat timing across both levels is a separate check.
extract_for_timing $platform/rcx_patterns.rules
write_spef $top_dir/final.spef
report_slack "extracted"
report_clock_latency -scenes SS -digits 1
report_clock_skew -scenes SS -digits 1
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $top_dir/4_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $top_dir/4_route_hold.rpt
report_design_area

# ----------------------------------------------------------------------------
# Route results
# ----------------------------------------------------------------------------
set drc_count [marker_count $drc_report]
set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr wire_length [$wire getLength] }
}
puts [format "route: %.0f um of signal and clock wire, %d router violations, %d antenna violations, %d wiring faults" \
    [expr {$wire_length / double([$block getDbUnitsPerMicron])}] $drc_count $antenna_count $wiring_faults]

check_untimed_ends

set failures {}
if {$drc_count > 0}     { lappend failures "$drc_count router violations" }
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "route: [join $failures {; }]"
}
