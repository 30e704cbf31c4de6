# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ============================================================================

set check flat_timing
source scripts/flat_design.tcl

set mode           $::env(SIGNOFF_MODE)
set report_dir     $::env(FLAT_REPORT_DIR)
set report_stem    $report_dir/${mode}_$corner
set allow_negative [expr {[info exists ::env(FLAT_ALLOW_NEGATIVE)] && $::env(FLAT_ALLOW_NEGATIVE) eq "1"}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clocks and constraints
# ----------------------------------------------------------------------------
# Before the trees are built the clocks stay ideal, and the SDC counts the
# port budgets from the clock port. A level with a tree and another without
# would mix ideal and real latency, so both must have one.
set missing [missing_trees {clk hclk}]
set ::clock_tree_built [expr {[llength $missing] == 0}]
set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $sdc_file} message]} {
    stop "unreadable input: constraints $sdc_file ($message)"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "$check: clocks propagated through the built trees"
} else {
    set levels [lmap found $missing { lassign $found level net count; format "%s (%d clock pins on %s)" $level $count $net }]
    puts "$check: clocks ideal, because these levels have no clock tree: [join $levels {, }]"
}

# The SDC's set_load leaves the port nets timed wrongly until the
# parasitics are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The timer also lists a data pin whose only path is a set_max_delay with
# its hold false, such as the reset alignment registers in shift mode. Such
# a pin has a required time and is kept apart as bounded.
with_output_to_variable listing { check_setup -unconstrained_endpoints -verbose }
# An input port that drives nothing (the AHB inputs that the slave ignores)
# has no path to time, and is listed but not counted.
set unconstrained {}
set bounded {}
set unloaded {}
foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
        if {$endpoint ne "" && [get_property $endpoint direction] eq "input" &&
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $endpoint]]] == 0} {
            lappend unloaded $name
            continue
        }
    }
    if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend bounded $name
    } else {
        lappend unconstrained $name
    }
}
foreach name $bounded {
    puts "$check: note: $name is timed by a path delay alone, with no clocked check"
}
if {[llength $unloaded]} {
    puts "$check: note: [llength $unloaded] input ports drive nothing and have no path: $unloaded"
}
if {[llength $unconstrained]} {
    foreach name [lrange $unconstrained 0 19] {
        puts "$check:   unconstrained $name"
    }
    stop "[llength $unconstrained] unconstrained endpoints in $mode mode"
}
if {[regexp {There are (\d+) unconstrained} $listing -> listed] && $listed != [llength $bounded] + [llength $unloaded]} {
    stop "check_setup lists $listed unconstrained endpoints, of which [llength $bounded] were found bounded"
}
puts "$check: no unconstrained endpoint in $mode mode"

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
set boundary {}
foreach instance $partitions {
    lappend boundary {*}[get_pins $instance/* -filter "name != clk"]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set misses {}
foreach {check_name side} {setup max hold min} {
    set stem  ${report_stem}_$check_name
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 10 -format end > $stem.rpt
    report_checks -path_delay $side -format full_clock_expanded -fields {cap slew fanout} >> $stem.rpt

    puts [format "%s: %s %s at %s: WNS %.1f ps, TNS %.1f ps" $check $mode $check_name $corner $worst $total]

    if {[llength $boundary]} {
        set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -sort_by_slack]
        if {[llength $crossing] == 0} {
            stop "no timed $check_name path crosses the partition boundary in $mode mode"
        }
        report_checks -through $boundary -path_delay $side -group_path_count 10 -format end > $stem.boundary.rpt
        report_checks -through $boundary -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {cap slew fanout} >> $stem.boundary.rpt

        puts [format "%s: %s %s at %s across the partition boundary: worst slack %.1f ps" \
            $check $mode $check_name $corner [get_property [lindex $crossing 0] slack]]
        foreach path_end [lrange $crossing 0 4] {
            puts [format "%s:   %8.1f ps  %s -> %s" $check [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }

    if {$worst < 0} {
        lappend misses [format "%s %s at %s misses by %.1f ps" $mode $check_name $corner [expr {-$worst}]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $misses]} {
    if {$allow_negative} {
        puts "$check: negative slack reported, not failed, because this is a placement-stage run"
    } else {
        foreach miss [lrange $misses 0 end-1] {
            puts "$check: FAIL $miss"
        }
        stop [lindex $misses end]
    }
}
puts "$check: done $mode $corner"
