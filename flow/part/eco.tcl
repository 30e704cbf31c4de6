# ============================================================================
# eco.tcl : functional ECO of the routed partition
# ============================================================================

source flow/part/setup.tcl

set stage eco
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/part/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc report_slack {step} {
    puts [format "eco: %-14s setup at SS WNS %.1f ps, TNS %.1f ps, hold at FF WNS %.1f ps" $step \
        [worst_slack -max -scene SS] [total_negative_slack -max -scene SS] [worst_slack -min -scene FF]]
}

extract_for_timing $rules
report_slack "frozen"

# Extracted wires do not follow edits, so estimates stand in until the end.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
source $::env(ECO_CONES)

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# Old cone: every gate behind the D pins of the changed registers, up to
# registers, macros and ports, buffers of the frozen repairs included.
set old_cone [dict create]
set pending {}
foreach entry $eco_registers {
    lassign $entry name pin -
    set register [$block findInst $name]
    if {$register eq "NULL"} { error "eco: no register $name in the frozen database" }
    lappend pending [[$register findITerm $pin] getNet]
}
set visited [dict create]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_boundary $inst] || [dict exists $old_cone [$inst getName]]} continue
        dict set old_cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}
puts "eco: old cone of [llength $eco_registers] registers holds [dict size $old_cone] cells"

# ----------------------------------------------------------------------------
# Incremental session
# ----------------------------------------------------------------------------
remove_fillers
set frozen_names [dict create]
foreach inst [$block getInsts] { dict set frozen_names [$inst getName] 1 }
set frozen_nets [dict create]
foreach net [$block getNets] { dict set frozen_nets [$net getName] 1 }
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# ----------------------------------------------------------------------------
# Old cone removal
# ----------------------------------------------------------------------------
# The D pins are cut first, and then every old cone cell whose outputs drive
# nothing is swept, until none is left. Cells that still serve other logic
# stay.
foreach entry $eco_registers {
    lassign $entry name pin -
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

set removed {}
set swept 1
while {$swept} {
    set swept 0
    dict for {name inst} $old_cone {
        set dead 1
        foreach net [output_nets $inst] {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set dead 0 }
        }
        if {!$dead} continue
        foreach net [signal_nets $inst] { touch $net }
        set outputs [output_nets $inst]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        lappend removed $name
        dict unset old_cone $name
        set swept 1
    }
}
puts "eco: [llength $removed] old cone cells removed, [dict size $old_cone] kept for other loads"

# ----------------------------------------------------------------------------
# New cone
# ----------------------------------------------------------------------------
# Every new gate becomes a new cell first, and the spares beside the
# requantization unit are matched once the new cells have their places.
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
    set kind [regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    dict lappend spares $kind $inst
}

set net_map [dict create]
foreach entry $eco_leaves {
    lassign $entry net kind owner pin
    if {$kind ne "cell"} { error "eco: leaf $net is a $kind, which the ECO cannot join" }
    set leaf_inst [$block findInst $owner]
    if {$leaf_inst eq "NULL"} { error "eco: no leaf register $owner in the frozen database" }
    set leaf_net [[$leaf_inst findITerm $pin] getNet]
    if {$leaf_net eq "NULL"} { error "eco: $owner/$pin drives no net in the frozen database" }
    dict set net_map $net $leaf_net
    touch $leaf_net
}

set net_count 0
proc mapped_net {net} {
    global net_map block net_count
    if {![dict exists $net_map $net]} {
        dict set net_map $net [odb::dbNet_create $block "eco_requant_net_$net_count"]
        incr net_count
    }
    return [dict get $net_map $net]
}

set added {}
set cell_count 0
foreach entry $eco_gates {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master "eco_requant_$cell_count"]
    incr cell_count
    lappend added $inst
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        set db_net [mapped_net $net]
        $iterm connect $db_net
        touch $db_net
    }
}

foreach entry $eco_registers {
    lassign $entry name pin net
    set db_net [mapped_net $net]
    [[$block findInst $name] findITerm $pin] connect $db_net
    touch $db_net
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it meets, over
# a few passes so that chains of new cells settle between their ends.
proc neighbours {inst} {
    set points {}
    foreach net [signal_nets $inst] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [$other isPlaced]} {
                lappend points [lindex [$other getLocation] 0] [lindex [$other getLocation] 1]
            }
        }
    }
    return $points
}

foreach pass {1 2 3 4} {
    foreach inst $added {
        set points [neighbours $inst]
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach {px py} $points { incr x $px; incr y $py }
        set count [expr {[llength $points] / 2}]
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} { error "eco: [$inst getName] meets no placed cell" }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare of the same function and footprint takes a new cell's place when
# it lies within reach of where that cell would go. A first trial took
# spares at any distance, and their wires to the cone added 1.7 ns.
set spare_reach [expr {round(8.0 * $dbu)}]
set used_spares {}
set kept {}
foreach inst $added {
    set master [$inst getMaster]
    set kind [regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
    set best ""
    if {[dict exists $spares $kind]} {
        lassign [$inst getLocation] x y
        set best_distance $spare_reach
        foreach spare [dict get $spares $kind] {
            if {[[$spare getMaster] getWidth] != [$master getWidth]} continue
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        lappend kept $inst
        continue
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]

    # The tie nets stay dont_touch for the spares that are left.
    $best setDoNotTouch false
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie_net [$iterm getNet]
        touch $tie_net
        $tie_net setDoNotTouch false
        $iterm disconnect
        $tie_net setDoNotTouch true
    }
    if {[[$best getMaster] getName] ne [$master getName]} { $best swapMaster $master }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$best findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    lappend used_spares $best
}
set added $kept
puts "eco: [llength $added] new cells, [llength $used_spares] spare cells used, $net_count new nets"

estimate_parasitics -placement
report_slack "placed"

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------
# Every cell and net that the ECO did not bring is dont_touch during repair,
# so that only the new cells are sized and only their own nets take buffers.
# A buffer on a leaf register's net moved its old loads as well, which made
# 150 more changed cells in a trial. Then every other cell is locked, so
# that legalization moves only the new ones. Setup is repaired 40 ps past
# zero on estimates, since the first routed trial read 16 ps worse than its
# legalized estimate, and twice, since legalization moves the new cells.
# Hold waits for extracted wires: on estimates a repair across the design
# padded 223 scan paths that met hold after routing.
set setup_margin 40
set spare_names [dict create]
foreach inst $used_spares { dict set spare_names [$inst getName] 1 }

proc eco_cells {} {
    global block frozen_names spare_names
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen_names $name] || [dict exists $spare_names $name]} { lappend cells $inst }
    }
    return $cells
}

proc repair_and_legalize {step margin} {
    global block frozen_nets
    set ours [dict create]
    foreach inst [eco_cells] { dict set ours [$inst getName] 1 }
    set untouched {}
    foreach inst [$block getInsts] {
        if {[dict exists $ours [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch true
        lappend untouched $inst
    }
    foreach net [$block getNets] {
        if {![dict exists $frozen_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch true
        lappend untouched $net
    }
    repair_new_logic $margin
    foreach object $untouched { $object setDoNotTouch false }

    set ours [dict create]
    foreach inst [eco_cells] { dict set ours [$inst getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[dict exists $ours [$inst getName]] || $status ni {PLACED FIRM}} continue
        lappend held $inst $status
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held { $inst setPlacementStatus $status }
    check_placement -verbose
    estimate_parasitics -placement
    report_slack $step
}

repair_and_legalize "repaired" $setup_margin
repair_and_legalize "repaired again" $setup_margin

set added {}
foreach inst [eco_cells] {
    if {![dict exists $spare_names [$inst getName]]} { lappend added $inst }
    foreach net [signal_nets $inst] { touch $net }
}
puts "eco: [llength $added] new cells after repair"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: wires of $rerouted touched nets destroyed"
global_route -end_incremental

estimate_parasitics -global_routing
report_slack "global route"

set drc_report $part_dir/eco_drc.rpt
detailed_route -top_routing_layer M5 -output_drc $drc_report -verbose 1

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
# Written before extraction, which drops the router's patches.
write_db  $part_dir/final.odb
write_def $part_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $part_dir/final.v

set channel [open $part_dir/eco_changes.txt w]
foreach name $removed { puts $channel "removed $name" }
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $used_spares { puts $channel "spare [$inst getName] [[$inst getMaster] getName]" }
close $channel

extract_for_timing $rules
report_slack "extracted"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $part_dir/eco_antenna.rpt]
set wiring_faults [check_wiring]
set drc_count 0
if {[file exists $drc_report]} {
    set source [open $drc_report]
    foreach line [split [read $source] \n] {
        if {[string match violation* [string trim $line]]} { incr drc_count }
    }
    close $source
}
puts [format "eco: %d cells removed, %d added, %d spares used, %d nets rerouted" \
    [llength $removed] [llength $added] [llength $used_spares] $rerouted]
puts [format "eco: %d router violations, %d antenna violations, %d wiring faults" \
    $drc_count $antenna_count $wiring_faults]
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $part_dir/eco_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $part_dir/eco_hold.rpt

set failures {}
if {$drc_count > 0}     { lappend failures "$drc_count router violations" }
if {$antenna_count > 0} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > 0} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures] > 0} {
    error "eco: [join $failures {; }]"
}
