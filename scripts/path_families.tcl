# ============================================================================
# path_families.tcl : setup failures grouped by path family
# ============================================================================

set check path_families
source scripts/flat_design.tcl

set mode         [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report_dir   $::env(FAMILY_REPORT_DIR)
set report_stem  $report_dir/${mode}_$corner
set worst_shown  5
set other_groups 6
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clocks and constraints
# ----------------------------------------------------------------------------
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
    set levels [lmap found $missing { lindex $found 0 }]
    puts "$check: clocks ideal, because these levels have no clock tree: [join $levels {, }]"
}
read_parasitics
puts [format "%s: clk period %.0f ps" $check [get_property [get_clocks clk] period]]

# ----------------------------------------------------------------------------
# Family rules
# ----------------------------------------------------------------------------
# The first rule that matches names the family, so the named cones come
# before the generic port families and the port families before the
# partition's internal ones.
set families {
    "scan and test"
    "reset"
    "clock gating enable"
    "SRAM read"
    "spine latent fill"
    "all-gather"
    "top ports"
    "partition ports"
    "MAC product to accumulator"
    "MAC row product"
    "lookup search"
    "mean rounding"
    "requantization"
    "other"
}

proc pin_cell {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [$pin instance] ref_name]
}

# Partition copy that holds a name, or "" for the spine or a port.
proc copy_of {name} {
    if {[regexp {^(u_part[0-9]+)/} $name -> copy]} {
        return $copy
    }
    return ""
}

proc local_name {name} {
    regsub {^u_part[0-9]+/} $name {} name
    return $name
}

proc family_of {start_pin end_pin} {
    global partitions
    set start       [get_full_name $start_pin]
    set end         [get_full_name $end_pin]
    set start_port  [get_property $start_pin is_port]
    set end_port    [get_property $end_pin is_port]
    set start_local [local_name $start]
    set end_local   [local_name $end]
    set both        [list $start_local $end_local]

    # Scan and test
    if {$start_port && [regexp {^(scan_in|scan_en|test_mode)} $start]} { return "scan and test" }
    if {$end_port && [regexp {^scan_out} $end]} { return "scan and test" }
    if {[regexp {/(SI|SE)$} $end]} { return "scan and test" }

    # Reset
    if {[regexp {^(part_rst_n|u_reset\.)} $start_local]} { return "reset" }
    if {$start_port && $start in {rst_n hresetn}} { return "reset" }

    # Clock gating enable
    if {[string match ICG* [pin_cell $end_pin]]} { return "clock gating enable" }

    # SRAM read
    if {[string match fakeram* [pin_cell $start_pin]]} { return "SRAM read" }

    # Spine latent fill
    foreach name $both {
        if {[string match {u_lat.fill\[*} $name]} { return "spine latent fill" }
    }

    # All-gather
    foreach name $both {
        if {[regexp {^(u_gather\.|u_compute\.u_gather_buffer\.|u_compute\.u_layer_output\.gout_)} $name]} {
            return "all-gather"
        }
    }
    if {[llength $partitions] == 0} {
        if {($start_port && [string match gin_* $start]) || ($end_port && [string match gout_* $end])} {
            return "all-gather"
        }
    }

    # Ports of the top and of the partition
    if {[llength $partitions]} {
        if {$start_port || $end_port} { return "top ports" }
        if {[copy_of $start] ne [copy_of $end]} { return "partition ports" }
    } elseif {$start_port || $end_port} {
        return "partition ports"
    }

    # MAC array
    if {[string match u_compute.u_mac_array.* $start_local] && [string match u_compute.u_mac_array.* $end_local]} {
        if {[regexp {\.(accumulator|result)\[} $end_local]} { return "MAC product to accumulator" }
        if {[regexp {\.product_sum\[} $end_local]} { return "MAC row product" }
    }

    # Lookup
    foreach name $both {
        if {[string match u_lookup.u_symbol.* $name]} { return "lookup search" }
    }

    # Mean rounding and requantization
    if {[regexp {^u_compute\.u_layer_output\.(u_mean_round\.|means\[)} $end_local]} { return "mean rounding" }
    foreach name $both {
        if {[string match u_compute.u_layer_output.u_requant.* $name]} { return "requantization" }
    }
    return "other"
}

# Register group of an endpoint, with bits, copies and cell suffixes folded.
proc register_group {end} {
    regsub {/[A-Za-z0-9_]+$} $end {} name
    regsub {\$_.*$} $name {} name
    regsub {^u_part[0-9]+/} $name {u_part*/} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Cells of a path after its start, and how many of them only buffer. A
# full adder whose carry feeds its own sum counts once.
proc path_depth {path_end} {
    set start [get_property $path_end startpoint]
    set last  [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set instance [get_full_name [$pin instance]]
        if {$instance eq $last} continue
        set last $instance
        lappend cells [pin_cell $pin]
    }
    set buffers [llength [lsearch -all -regexp $cells {^(BUF|INV|HB)}]]
    return [list [llength $cells] $buffers]
}

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
    stop "the timer gave no setup path in $mode mode"
}

# An endpoint timed in more than one path group keeps its worst path.
set worst_of {}
foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst_of $end]} continue
    dict set worst_of $end $path_end
}

set count       {}
set failing     {}
set worst       {}
set example     {}
set other       {}
set other_count {}
set listing     [open $report_stem.endpoints.txt w]
foreach family $families {
    dict set count   $family 0
    dict set failing $family 0
}
set failing_total 0
dict for {end path_end} $worst_of {
    set slack  [get_property $path_end slack]
    set family [family_of [get_property $path_end startpoint] [get_property $path_end endpoint]]
    dict incr count $family
    if {![dict exists $worst $family] || $slack < [dict get $worst $family]} {
        dict set worst $family $slack
        dict set example $family $path_end
    }
    if {$slack >= 0} continue

    incr failing_total
    dict incr failing $family
    puts $listing [format "%10.1f  %-27s %s -> %s" $slack $family [get_full_name [get_property $path_end startpoint]] $end]
    if {$family eq "other"} {
        set group [register_group $end]
        dict incr other_count $group
        if {![dict exists $other $group] || $slack < [dict get $other $group]} {
            dict set other $group $slack
        }
    }
}
close $listing
puts [format "%s: %s setup at %s: %d endpoints timed, %d failing, WNS %.1f ps, TNS %.1f ps" \
    $check $mode $corner [dict size $worst_of] $failing_total [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Family table
# ----------------------------------------------------------------------------
set table [open $report_stem.families.txt w]
set header [format "%-27s %10s %8s %9s %9s  %s" family "worst ps" failing endpoints cells/buf "example start -> end"]
puts $table $header
puts "$check: $header"
foreach family $families {
    if {![dict exists $worst $family]} {
        set line [format "%-27s %10s %8d %9d %9s  %s" $family - 0 [dict get $count $family] - -]
    } elseif {[dict get $failing $family] == 0} {
        set path_end [dict get $example $family]
        set line [format "%-27s %10.1f %8d %9d %9s  %s -> %s" $family [dict get $worst $family] \
            0 [dict get $count $family] - \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    } else {
        set path_end [dict get $example $family]
        lassign [path_depth $path_end] cells buffers
        set line [format "%-27s %10.1f %8d %9d %9s  %s -> %s" $family [dict get $worst $family] \
            [dict get $failing $family] [dict get $count $family] "$cells/$buffers" \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $table $line
    puts "$check: $line"
}

# Other endpoints by register group
set groups [lsort -real -index 1 [lmap {group slack} $other { list $group $slack }]]
foreach found [lrange $groups 0 [expr {$other_groups - 1}]] {
    lassign $found group slack
    set line [format "other: %-60s %10.1f %8d" $group $slack [dict get $other_count $group]]
    puts $table $line
    puts "$check: $line"
}
close $table

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
proc report_path_end {path_end title file} {
    set handle [open $file a]
    puts $handle "\n$title"
    close $handle
    report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -path_delay max -format full -fields {fanout} >> $file
}

close [open $report_stem.worst.rpt w]
set shown 0
dict for {end path_end} $worst_of {
    if {[incr shown] > $worst_shown} break
    report_path_end $path_end "Worst path $shown" $report_stem.worst.rpt
}

close [open $report_stem.families.rpt w]
foreach family $families {
    if {[dict exists $example $family]} {
        report_path_end [dict get $example $family] "Family: $family" $report_stem.families.rpt
    }
}
puts "$check: tables and paths in $report_stem.*"
puts "$check: done $mode $corner"
