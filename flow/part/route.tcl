# ============================================================================
# route.tcl : global and detailed routing, fill and final views
# ============================================================================

source flow/part/setup.tcl

set stage route
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/part/corners.tcl
read_db $part_dir/3_cts.odb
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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A few overflowed edges are left to the detailed router. They lie on the
# pin edge of the west CDF macros, where a net that climbs on M5 over the
# macro has to turn east on M4 through the macro's own M4 obstruction, an
# edge of zero capacity. The detailed router drops such a net one M5 track
# further east, outside the macro. More edges than the limit still stop
# the stage, because that is a crowded channel and not a pin edge.
set congestion_report $part_dir/4_route_congestion.rpt
set overflow_limit    8

proc route_globally {step} {
    global congestion_report overflow_limit
    file delete -force $congestion_report
    global_route -allow_congestion -congestion_report_file $congestion_report
    set edges 0
    if {[file exists $congestion_report]} {
        set source [open $congestion_report]
        foreach line [split [read $source] \n] {
            if {[string match "violation type:*" $line]} { incr edges }
        }
        close $source
    }
    puts "route: $step overflow on $edges gcell edges"
    if {$edges > $overflow_limit} {
        error "route: $edges gcell edges over capacity after $step, more than $overflow_limit"
    }
}

route_globally "global route"
estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup is repaired 10 ps past zero, since sign-off read an input path
# 10 ps worse than this stage's extraction did.
set setup_margin 10
set hold_margin   5

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

route_globally "repair"
estimate_parasitics -global_routing
report_slack "repaired"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signal routing stays on M2 to M5 (M1 for pin access only), since the top
# level owns M6 and above over the partition.
set drc_report $part_dir/4_route_drc.rpt

proc drc_count {report} {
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

detailed_route -top_routing_layer M5 -output_drc $drc_report -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Hold at FF fell from +6.8 to -6.1 ps between the repair and the second
# global route, so hold is repaired once more on extracted wires. The hook
# supplies this step, and the last call of the router mends what the
# repair's reroute left. Extraction refuses nets that touch another net,
# so the repair runs only on a route without markers.
if {[drc_count $drc_report] == 0} {
    repair_routed $setup_margin $hold_margin $platform/rcx_patterns.rules
    detailed_route -top_routing_layer M5 -output_drc $drc_report -verbose 1
}

set antenna_count [check_antennas -report_file $part_dir/4_route_antenna.rpt]
set wiring_faults [check_wiring]

save_stage 4_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, to leave the routed M1 and M2 untouched. Each
# threshold flavour needs its own, because a gap between LVT or SLVT cells
# takes a filler of the same implant.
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
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $part_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_for_timing $platform/rcx_patterns.rules
write_spef $part_dir/final.spef
report_slack "extracted"
report_clock_latency -scenes SS -digits 1
report_clock_skew -scenes SS -digits 1
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $part_dir/4_route_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $part_dir/4_route_hold.rpt
report_design_area

# ----------------------------------------------------------------------------
# Route results
# ----------------------------------------------------------------------------
set drc_count [drc_count $drc_report]

set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr wire_length [$wire getLength] }
}
puts [format "route: %.0f um of signal and clock wire, %d router violations, %d antenna violations, %d wiring faults" \
    [expr {$wire_length / double([$block getDbUnitsPerMicron])}] $drc_count $antenna_count $wiring_faults]

set failures {}
if {$drc_count > 0}     { lappend failures "$drc_count router violations" }
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "route: [join $failures {; }]"
}
