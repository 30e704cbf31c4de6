# ============================================================================
# clock_skew.tcl : clk insertion and skew across both levels
# ============================================================================

set check clock_skew
source scripts/flat_design.tcl

set insertion_limit $::env(SKEW_INSERTION_LIMIT)
set skew_limit      $::env(SKEW_LIMIT)
set report_file     $::env(SKEW_REPORT)
set early_derate    0.95
set late_derate     1.05

# ----------------------------------------------------------------------------
# Tree presence
# ----------------------------------------------------------------------------
# Ideal clocks arrive everywhere at once, which is no measurement.
set missing [missing_trees {clk}]
foreach found $missing {
    lassign $found level net count
    puts "$check: $level has no clock tree: $count clock pins hang on $net"
}
if {[llength $missing]} {
    stop "clock tree not built at [join [lmap found $missing {lindex $found 0}] {, }], so there is no insertion or skew to measure"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_file} message]} {
    stop "unreadable input: constraints $sdc_file ($message)"
}
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------
# Every edge-triggered register and every SRAM clock pin. Clock gates pass
# the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -of_objects $sram -filter "name == clk"]
    dict set sinks [get_full_name $pin] $pin
}
if {[dict size $sinks] == 0} {
    stop "no register or SRAM is clocked by clk"
}

proc level_of {name} {
    global partitions
    if {[string match fakeram* [get_property [[get_pins $name] instance] ref_name]]} {
        return srams
    }
    if {[regexp {^(u_part[0-9]+)/} $name -> instance]} {
        return $instance
    }
    return [expr {[llength $partitions] ? "spine" : "epn_part"}]
}

# ----------------------------------------------------------------------------
# Common trunk
# ----------------------------------------------------------------------------
# The trunk runs from the port while each net drives exactly one buffer. The
# derates below its last pin do not cancel between two sinks.
set trunk_end [get_ports clk]
while 1 {
    set net [get_nets -quiet -of_objects $trunk_end]
    if {$net in {"" NULL}} break
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    if {[llength $loads] != 1 || [dict exists $sinks [get_full_name $loads]]} break
    set outputs [get_pins -of_objects [$loads instance] -filter "direction == output"]
    if {[llength $outputs] != 1} break
    set trunk_end $outputs
}

# {early late} arrival of the rising clock edge at a pin or port.
proc arrival {object} {
    with_output_to_variable text { report_arrival -digits 3 $object }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
        && ![regexp {\(clk \^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no clk arrival at [get_full_name $object]"
    }
    return [list $early $late]
}

proc arrivals {} {
    global sinks
    set times {}
    dict for {name pin} $sinks {
        dict set times $name [arrival $pin]
    }
    return $times
}

# ----------------------------------------------------------------------------
# Derated and nominal arrivals
# ----------------------------------------------------------------------------
# The SDC sets 5% early and late derates on cells and wires. They are
# measured first, then taken off for the nominal tree.
set derated         [arrivals]
set trunk_derated   [arrival $trunk_end]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set nominal         [arrivals]
set trunk_nominal   [arrival $trunk_end]

proc extreme {times index order} {
    set sorted [lsort -real -$order -stride 2 -index [list 1 $index] $times]
    return [lrange $sorted 0 1]
}

lassign [extreme $nominal 1 decreasing] latest_name latest
lassign [extreme $nominal 1 increasing] earliest_name earliest
set nominal_insertion [lindex $latest 1]
set nominal_skew      [expr {[lindex $latest 1] - [lindex $earliest 1]}]

lassign [extreme $derated 1 decreasing] late_name late
lassign [extreme $derated 0 increasing] early_name early
set trunk_credit      [expr {[lindex $trunk_derated 1] - [lindex $trunk_derated 0]}]
set derated_insertion [lindex $late 1]
set derated_skew      [expr {[lindex $late 1] - [lindex $early 0] - $trunk_credit}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set levels {}
dict for {name times} $nominal {
    dict lappend levels [level_of $name] [lindex $times 1]
}

set report [open $report_file w]
puts $report "Clock clk at $corner, $design, [dict size $sinks] sinks, parasitics $parasitics"
puts $report "Common trunk ends at [get_full_name $trunk_end]: nominal [lindex $trunk_nominal 1] ps, derated [join $trunk_derated :] ps"
puts $report ""
puts $report [format "%-10s %7s %10s %10s %10s %10s" Level Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Spread"]
dict for {level times} $levels {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f" $level [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report [format "%-28s %10s %10s %10s" "" "Insertion" "Skew" ""]
puts $report [format "%-28s %10.1f %10.1f   latest %s, earliest %s" "Nominal" \
    $nominal_insertion $nominal_skew $latest_name $earliest_name]
puts $report [format "%-28s %10.1f %10.1f   late %s, early %s" "Derated below the trunk" \
    $derated_insertion $derated_skew $late_name $early_name]
puts $report [format "%-28s %10.1f %10.1f" "Limit" $insertion_limit $skew_limit]
close $report

puts [format "%s: %s %s, %d sinks: nominal insertion %.1f ps, skew %.1f ps; derated insertion %.1f ps, skew %.1f ps" \
    $check $design $corner [dict size $sinks] $nominal_insertion $nominal_skew $derated_insertion $derated_skew]
puts "$check: trunk credit [format %.1f $trunk_credit] ps at [get_full_name $trunk_end]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures {}
if {$derated_insertion > $insertion_limit} {
    lappend failures [format "derated insertion %.1f ps over %s ps" $derated_insertion $insertion_limit]
}
if {$nominal_skew > $skew_limit} {
    lappend failures [format "nominal skew %.1f ps over %s ps" $nominal_skew $skew_limit]
}
if {$derated_skew > $skew_limit} {
    lappend failures [format "derated skew %.1f ps over %s ps" $derated_skew $skew_limit]
}
if {[llength $failures]} {
    stop "$corner: [join $failures {, }]"
}
puts "$check: pass $corner"
