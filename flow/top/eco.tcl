# ============================================================================
# eco.tcl : top reassembled on the ECO partition's views
# ============================================================================

source flow/top/setup.tcl

# The stage ends with the routing stage's checks, since its result is a
# routed top like that stage's.
set stage route
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/top/corners.tcl
read_db $::env(ECO_TOP_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc report_slack {step} {
    puts [format "eco_top: %-14s setup at SS WNS %.1f ps, TNS %.1f ps, hold at FF WNS %.1f ps" $step \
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
# Frozen structure
# ----------------------------------------------------------------------------
# Die, copies, pins and tree come from the frozen database as they stand.
set die [$block getDieArea]
puts [format "eco_top: die %.3f x %.3f um, %d ports" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [llength [$block getBTerms]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    puts [format "eco_top: %s %s origin %.3f %.3f um, %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Timing on the new views
# ----------------------------------------------------------------------------
# The frozen top's own extraction prices the wires, so that the slack moves
# by the partition views alone. A fresh extraction here would drop the
# router's patches from the database before it is written.
read_spef $::env(ECO_TOP_SPEF)
report_slack "ECO views"

set setup_slack [worst_slack -max -scene SS]
set hold_slack  [worst_slack -min -scene FF]
set repair [expr {$setup_slack < 0 || $hold_slack < 0}]

set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------
# Only where the new views break setup or hold. The repair works on the
# extracted wires, only new and resized cells move, and only the nets of
# changed cells are routed again. Margins are those of the routing stage.
set rerouted 0
set changed  0
set drc_report $top_dir/eco_drc.rpt
file delete -force $drc_report

if {$repair} {
    set setup_margin 30
    set hold_margin   5

    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins_before [$net getName] [lsort $pins]
    }
    global_route -start_incremental

    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {![dict exists $before $name] || $status ni {PLACED FIRM}} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        lappend held $inst $status
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held { $inst setPlacementStatus $status }
    check_placement -verbose

    # A net is routed again when a pin joined or left it, or when a cell on
    # it was resized or moved.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco_top: $changed cells new, resized or moved, wires of $rerouted nets destroyed"
    global_route -end_incremental

    detailed_route -top_routing_layer M7 -output_drc $drc_report -verbose 1

    filler_placement $fillers
    global_connect
    check_placement -verbose
} else {
    puts "eco_top: the new views need no repair, every wire of the frozen top is kept"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $top_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_for_timing $rules
write_spef $top_dir/final.spef
report_slack "extracted"
report_clock_latency -scenes SS -digits 1
report_clock_skew -scenes SS -digits 1
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $top_dir/eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $top_dir/eco_hold.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $top_dir/eco_antenna.rpt]
set wiring_faults [check_wiring]
set drc_count     [marker_count $drc_report]
puts [format "eco_top: %d cells changed, %d nets rerouted, %d router violations, %d antenna violations, %d wiring faults" \
    $changed $rerouted $drc_count $antenna_count $wiring_faults]

check_untimed_ends

set failures {}
if {$drc_count > 0}     { lappend failures "$drc_count router violations" }
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "eco_top: [join $failures {; }]"
}
