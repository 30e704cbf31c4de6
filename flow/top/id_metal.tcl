# ============================================================================
# id_metal.tcl : ID register changed in metal on the routed top
# ============================================================================

source flow/top/setup.tcl

# The result is a routed top like the routing stage's, so it ends with that
# stage's checks.
set stage route
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/top/corners.tcl
read_db $::env(ID_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set rules  $platform/rcx_patterns.rules
set id_dir $::env(ID_DIR)
file mkdir $id_dir

proc report_slack {step} {
    puts [format "id_metal: %-10s setup at SS WNS %.1f ps, TNS %.1f ps, hold at FF WNS %.1f ps" $step \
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

# The start's own extraction, so that the slack moves by the change alone.
# A fresh one here would drop the router's patches before the database is
# written. Estimates stand in during the edits, which the SPEF does not
# follow.
read_spef $::env(ID_START_SPEF)
report_slack "start"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# New value
# ----------------------------------------------------------------------------
set digits [string map {_ ""} $::env(ID_VALUE)]
regsub -nocase {^0x} $digits "" digits
if {![regexp {^[0-9A-Fa-f]{1,8}$} $digits]} {
    error "id_metal: ID_VALUE '$::env(ID_VALUE)' is not a 32-bit hex value"
}
scan $digits %x new_value

# ----------------------------------------------------------------------------
# Tie pairs
# ----------------------------------------------------------------------------
array set pin_of {}
foreach inst [$block getInsts] {
    if {![regexp {u_id_tie\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pin_of($bit,$side) $iterm }
    }
}

proc drives_load {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

# The value that the tie cells give, read from their wiring.
proc layout_value {} {
    global pin_of
    set value 0
    for {set bit 0} {$bit < 32} {incr bit} {
        set high [drives_load $pin_of($bit,high)]
        set low  [drives_load $pin_of($bit,low)]
        if {$high == $low} { error "id_metal: ID bit $bit needs exactly one driving tie cell" }
        if {$high} { set value [expr {$value | (1 << $bit)}] }
    }
    return $value
}

for {set bit 0} {$bit < 32} {incr bit} {
    foreach side {high low} {
        if {![info exists pin_of($bit,$side)]} { error "id_metal: ID bit $bit has no tie-$side cell" }
    }
}
set old_value [layout_value]
set flipped {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {(($old_value ^ $new_value) >> $bit) & 1} { lappend flipped $bit }
}
puts [format "id_metal: ID 0x%08X to 0x%08X, %d bits change: %s" $old_value $new_value \
    [llength $flipped] [join $flipped {, }]]
if {[llength $flipped] == 0} {
    error "id_metal: the layout already holds 0x[format %08X $new_value]"
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every cell and every wire as they stand, to compare at the end.
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    dict set base_wires [$net getName] [wire_print $net]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# The bit net moves to the idle cell of its pair, and the cell that drove it
# takes the idle cell's own net, so that each tie cell keeps one net. Both
# cells are dont_touch, which only the rewiring lifts.
global_route -start_incremental

set touched [dict create]
foreach bit $flipped {
    set high $pin_of($bit,high)
    set low  $pin_of($bit,low)
    if {[drives_load $high]} {
        set driver $high; set idle $low
    } else {
        set driver $low; set idle $high
    }
    set bit_net  [$driver getNet]
    set idle_net [$idle getNet]
    set cells    [list [$driver getInst] [$idle getInst]]
    foreach cell $cells { $cell setDoNotTouch false }

    $driver disconnect
    if {$idle_net ne "NULL"} { $idle disconnect }
    $idle connect $bit_net
    if {$idle_net ne "NULL"} {
        $driver connect $idle_net
        dict set touched [$idle_net getName] $idle_net
    }
    dict set touched [$bit_net getName] $bit_net

    foreach cell $cells { $cell setDoNotTouch true }
    puts [format "id_metal: bit %2d net %s from %s to %s" $bit [$bit_net getName] \
        [[$driver getInst] getName] [[$idle getInst] getName]]
}

set now_value [layout_value]
if {$now_value != $new_value} {
    error [format "id_metal: the tie cells give 0x%08X after rewiring, not 0x%08X" $now_value $new_value]
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "id_metal: wires of $rerouted nets destroyed, [dict size $touched] nets touched"
global_route -end_incremental

set drc_report $id_dir/id_metal_drc.rpt
file delete -force $drc_report
detailed_route -top_routing_layer M7 -output_drc $drc_report -verbose 1
global_connect

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# No cell may come, go, change its master or move, fill and taps included.
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $base_cells $name]} {
        lappend changes "added $name"
    } elseif {[dict get $base_cells $name] ne $now} {
        lappend changes "changed $name: [dict get $base_cells $name] to $now"
    }
    dict unset base_cells $name
}
dict for {name -} $base_cells { lappend changes "removed $name" }
puts "id_metal: [llength $changes] cells added, removed, moved or changed"

# The router may shift a wire of another net to make way. That stays in
# metal, so it is counted and not failed.
set moved_wires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_print $net]} {
        lappend moved_wires $name
    }
}
puts "id_metal: [llength $moved_wires] other nets with changed wires[expr {[llength $moved_wires] ? ", first [lindex $moved_wires 0]" : ""}]"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db  $id_dir/final.odb
write_def $id_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $id_dir/final.v

set channel [open $id_dir/id_metal_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

extract_for_timing $rules
report_slack "extracted"
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $id_dir/id_metal_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $id_dir/id_metal_hold.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $id_dir/id_metal_antenna.rpt]
set wiring_faults [check_wiring]
set drc_count     [marker_count $drc_report]
puts [format "id_metal: %d nets rerouted, %d router violations, %d antenna violations, %d wiring faults" \
    $rerouted $drc_count $antenna_count $wiring_faults]

check_untimed_ends

set failures {}
if {[llength $changes] > 0} { lappend failures "[llength $changes] cells changed, first [lindex $changes 0]" }
if {$drc_count > 0}         { lappend failures "$drc_count router violations" }
if {$antenna_count > 0}     { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0}     { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "id_metal: [join $failures {; }]"
}
puts [format "id_metal: ID register now 0x%08X" $now_value]
