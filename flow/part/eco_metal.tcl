# ============================================================================
# eco_metal.tcl : metal-only ECO of the routed partition
# ============================================================================

source flow/part/setup.tcl

set stage eco_metal
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/part/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc report_slack {step} {
    puts [format "eco_metal: %-14s setup at SS WNS %.1f ps, TNS %.1f ps, hold at FF WNS %.1f ps" $step \
        [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
}

extract_for_timing $rules
report_slack "start"

# Extracted wires do not follow edits, so estimates stand in until the end.
estimate_parasitics -placement

# Every cell as it stands, to compare at the end
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $::env(ECO_PATCH)

global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_mean_* $name]} { error "eco_metal: no net $name" }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The spares' inputs leave their tie nets, which stay dont_touch for the
# spares that are left.
foreach entry $eco_metal_gates {
    lassign $entry name master pins
    set spare [$block findInst $name]
    if {$spare eq "NULL"} { error "eco_metal: no spare $name" }
    if {[[$spare getMaster] getName] ne $master} { error "eco_metal: $name is not a $master" }
    $spare setDoNotTouch false
    foreach iterm [$spare getITerms] {
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getSigType] in {POWER GROUND}} continue
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch false
        $iterm disconnect
        $old setDoNotTouch $held
    }
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: $master has no pin $pin" }
        set net [patch_net $net_name]
        $iterm connect $net
        touch $net
    }
}

foreach entry $eco_metal_cuts {
    lassign $entry name pin old_name new_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {[$old getName] ne $old_name} { error "eco_metal: $name/$pin is on [$old getName], not $old_name" }
    touch $old
    $iterm disconnect
    set net [patch_net $new_name]
    $iterm connect $net
    touch $net
}
puts "eco_metal: [llength $eco_metal_gates] spare cells taken, [llength $eco_metal_cuts] pins cut over"

estimate_parasitics -placement
report_slack "patched"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name -} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco_metal: wires of $rerouted nets destroyed"
global_route -end_incremental

estimate_parasitics -global_routing
report_slack "global route"

set drc_report $part_dir/eco_metal_drc.rpt
detailed_route -top_routing_layer M5 -output_drc $drc_report -verbose 1
global_connect

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# No cell may come, go, change its master or move, fillers and taps
# included.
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
puts "eco_metal: [llength $changes] cells added, removed, moved or changed"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db  $part_dir/final.odb
write_def $part_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $part_dir/final.v

set channel [open $part_dir/eco_metal_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

extract_for_timing $rules
report_slack "extracted"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $part_dir/eco_metal_antenna.rpt]
set wiring_faults [check_wiring]
set drc_count 0
if {[file exists $drc_report]} {
    set source [open $drc_report]
    foreach line [split [read $source] \n] {
        if {[string match violation* [string trim $line]]} { incr drc_count }
    }
    close $source
}
puts [format "eco_metal: %d nets rerouted, %d router violations, %d antenna violations, %d wiring faults" \
    $rerouted $drc_count $antenna_count $wiring_faults]
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $part_dir/eco_metal_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $part_dir/eco_metal_hold.rpt
report_checks -scene SS -path_delay max -through [get_nets eco_mean_*] -format full_clock_expanded \
    > $part_dir/eco_metal_patch_setup.rpt
report_checks -scene FF -path_delay min -through [get_nets eco_mean_*] -format full_clock_expanded \
    > $part_dir/eco_metal_patch_hold.rpt

set failures {}
if {[llength $changes] > 0} { lappend failures "[llength $changes] cells changed, first [lindex $changes 0]" }
if {$drc_count > 0}         { lappend failures "$drc_count router violations" }
if {$antenna_count > 0}     { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0}     { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "eco_metal: [join $failures {; }]"
}
