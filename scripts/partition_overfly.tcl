# ============================================================================
# partition_overfly.tcl : worst setup path through listed nets and cells
# ============================================================================

source flow/top/setup.tcl

set db         $::env(OVERFLY_DB)
set spef       $::env(OVERFLY_SPEF)
set part_lib   $::env(OVERFLY_PART_LIB)
set net_list   $::env(OVERFLY_NETS)
set cell_list  $::env(OVERFLY_CELLS)
set path_file  $::env(OVERFLY_PATHS)

foreach input [list $db $spef $part_lib $net_list $cell_list] {
    if {![file isfile $input]} {
        puts "partition_overfly: FAIL no file $input"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Routed top at SS
# ----------------------------------------------------------------------------
read_cell_timing SS
read_liberty $part_lib
read_db $db
read_spef $spef

# The port budgets count from the mean clock arrival, which the constraints
# measure on the built tree only while clock_tree_built is set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts [format "partition_overfly: %s timed at SS on %s, setup WNS %.1f ps" [file tail $db] [file tail $spef] \
    [worst_slack -max]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# A net or cell that no constrained path crosses (a scan net in the
# functional mode) still gets its start and end from the unconstrained
# search, with a slack of inf. Clock nets get none.
proc read_names {path} {
    set source [open $path]
    set names [split [string trim [read $source]] \n]
    close $source
    return $names
}

proc worst_path {through} {
    set paths [find_timing_paths -through $through -path_delay max -group_path_count 1 -endpoint_path_count 1 \
        -unconstrained]
    if {[llength $paths] == 0} {
        return [list - - none]
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack inf
    } else {
        set slack [format %.1f $slack]
    }
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
}

set sink [open $path_file w]
puts $sink "kind\tname\tstart\tend\tslack_ps\tdriver"
set missing 0

set nets [read_names $net_list]
foreach name $nets {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        puts "partition_overfly: FAIL net $name is not in the design"
        incr missing
        continue
    }
    set driver -
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $pin]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        set driver [get_full_name $port]
    }
    puts $sink [join [concat net [list $name] [worst_path $net] [list $driver]] \t]
}

set cells [read_names $cell_list]
foreach name $cells {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        puts "partition_overfly: FAIL cell $name is not in the design"
        incr missing
        continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} {
        puts $sink [join [list cell $name - - none -] \t]
        continue
    }
    puts $sink [join [concat cell [list $name] [worst_path $outputs] -] \t]
}
close $sink

if {$missing > 0} {
    puts "partition_overfly: FAIL $missing listed nets or cells not found"
    exit 1
}
puts "partition_overfly: worst paths of [llength $nets] nets and [llength $cells] cells written to $path_file"
