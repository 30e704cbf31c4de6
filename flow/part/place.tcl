# ============================================================================
# place.tcl : global placement, scan chains, spares and repair
# ============================================================================

source flow/part/setup.tcl

set stage place
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

read_timing_views
read_db $part_dir/1_floorplan.odb
read_constraints
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------
# Every SRAM has its pins on one edge, on nearly every second M4 track, and
# each pin needs an M4 stub and a via clear of the macro. With cells up to
# the 1 um keep-out, the router met more nets than tracks at the latent
# channel's mouth and could not finish. Global placement therefore keeps a
# wider strip free in front of the weight and latent pin edges and the east
# CDF column, and as far again below each macro's south corner, where the
# pin nets turn into the mouth. The west CDF column gets no strip, because
# strips on both columns pushed cells into the CDF channel's trunk, which
# the 1,326 pin nets already fill.
set pin_clearance   4.0
set cleared_macros  {*weight_memory* *latent_buffer* *u_cdf2* *u_cdf3*}

set pin_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cleared 0
    foreach pattern $cleared_macros {
        if {[string match $pattern [$inst getName]]} { set cleared 1 }
    }
    if {!$cleared} continue
    set box [$inst getBBox]
    switch -- [$inst getOrient] {
        R0      { set edge [$box xMin]; set side -1 }
        MY      { set edge [$box xMax]; set side  1 }
        default { error "place: [$inst getName] has no known pin edge in [$inst getOrient]" }
    }
    set x0 [expr {$edge / double($dbu)}]
    set x1 [expr {$x0 + $side * $pin_clearance}]
    lappend pin_blockages [create_blockage -region [list [expr {min($x0, $x1)}] [expr {[$box yMin] / double($dbu) - $pin_clearance}] \
        [expr {max($x0, $x1)}] [expr {[$box yMax] / double($dbu)}]]]
}
puts [format "place: %d SRAM pin edges kept %.1f um clear" [llength $pin_blockages] $pin_clearance]

# The north CDF macros' pin edges meet the channel's busiest stretch, where
# the router left markers on a global route without overflow. Cells there
# are held to half density over the first 25 um of each macro.
set crowded_macros {*u_cdf1* *u_cdf3*}
set crowded_width  8.0
set crowded_height 25.0
foreach inst [$block getInsts] {
    set crowded 0
    foreach pattern $crowded_macros {
        if {[string match $pattern [$inst getName]]} { set crowded 1 }
    }
    if {!$crowded} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / double($dbu)}]
        set x1 [expr {$x0 + $crowded_width}]
    } else {
        set x1 [expr {[$box xMin] / double($dbu) - $pin_clearance}]
        set x0 [expr {$x1 - $crowded_width}]
    }
    lappend pin_blockages [create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $crowded_height}]] -max_density 50]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. test_mode has no load
# in the partition.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Nets on late paths weigh up to twice the default, over a fifth of the
# endpoints. The MAC array's broadcast operands otherwise spread with the
# seed, which moved the worst slack from +42 to -96 ps between draws.
set place_density 0.60

global_placement -timing_driven -density $place_density \
    -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20

# The strips hold taps, which check_placement would flag under a blockage,
# so they are taken away again once the cells are spread.
foreach blockage $pin_blockages { odb::dbBlockage_destroy $blockage }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/part/scan_stitch.tcl

# A chain's last flop would drive its scan_out port directly, so each
# scan_out port gets a buffer of its own, kept like the others.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name scan_out_port_buffer \
            -net_name scan_out_port_net
    }
}

# Repair would otherwise remove some port buffers again (8 input ports of
# the first run with port buffers met logic directly), so they are kept
# from here on.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch true }
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The 833 ps grade spreads its spares over the partition in clusters, each
# with its own tie cell. The 943 ps grade keeps its block.
set spare_layout [expr {[info exists ::env(SPARE_LAYOUT)] ? $::env(SPARE_LAYOUT) : "block"}]
if {$spare_layout ni {block spread}} {
    error "place: SPARE_LAYOUT must be block or spread, not '$spare_layout'"
}
if {$spare_layout eq "spread"} {
    source flow/part/spares.tcl
} else {
    # The kit has no MUX2, so AO22x1 stands in for it. The spares sit in a block
    # beside the requantization unit, with their inputs on shared tie cells. The
    # spare flops stay off dont_touch, which the tree builder refuses on a sink.
    set spare_mix {
        NAND2x1_ASAP7_75t_R nand2 40
        NOR2x1_ASAP7_75t_R  nor2  40
        INVx1_ASAP7_75t_R   inv   40
        AO22x1_ASAP7_75t_R  mux2  40
        DFFHQNx1_ASAP7_75t_R dff  40
    }
    set spares_per_tie 10

    set requant_box {}
    foreach inst [$block getInsts] {
        if {![string match *requant* [$inst getName]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {$requant_box eq ""} {
            set requant_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $requant_box x0 y0 x1 y1
            set requant_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$requant_box eq ""} {
        error "place: no placed instance of the requantization unit"
    }
    lassign $requant_box x0 y0 x1 y1
    set spare_x [expr {($x0 + $x1) / 2}]
    set spare_y [expr {($y0 + $y1) / 2}]

    set db        [ord::get_db]
    set clock_net [[$block findBTerm clk] getNet]
    set tie_net   ""
    set count     0
    set untouchable {}
    set columns   14
    set pitch_x   [expr {round(1.08 * $dbu)}]
    set pitch_y   [expr {round(0.54 * $dbu)}]
    foreach {master kind number} $spare_mix {
        for {set index 0} {$index < $number} {incr index} {
            if {$count % $spares_per_tie == 0} {
                set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_tie_[expr {$count / $spares_per_tie}]"]
                set tie_net [odb::dbNet_create $block "spare_low_[expr {$count / $spares_per_tie}]"]
                [$tie findITerm L] connect $tie_net
                $tie setLocation [expr {$spare_x + (($count % $columns) - $columns / 2) * $pitch_x}] \
                                 [expr {$spare_y + ($count / $columns) * $pitch_y}]
                $tie setPlacementStatus PLACED
                lappend untouchable $tie $tie_net
            }
            set spare [odb::dbInst_create $block [$db findMaster $master] "spare_${kind}_$index"]
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            $spare setLocation [expr {$spare_x + (($count % $columns) - $columns / 2) * $pitch_x}] \
                               [expr {$spare_y + ($count / $columns) * $pitch_y}]
            $spare setPlacementStatus PLACED
            if {$kind ne "dff"} { lappend untouchable $spare }
            incr count
        }
    }
    foreach object $untouchable { $object setDoNotTouch true }
    global_connect
    puts "place: $count spare cells at ([expr {$spare_x / double($dbu)}], [expr {$spare_y / double($dbu)}]) um"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $part_dir/2_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $part_dir/2_place_worst.rpt
report_design_area

save_stage 2_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $part_dir/2_place.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay }
if {[regexp {There (are|is) (\d+) unconstrained endpoints?} $setup_report -> - number]} {
    lappend failures "$number unconstrained endpoints"
}
if {[regexp {There (are|is) (\d+) unclocked register} $setup_report -> - number]} {
    lappend failures "$number unclocked registers"
}
if {[regexp {There (are|is) (\d+) input ports? missing} $setup_report -> - number]} {
    lappend failures "$number inputs without a delay"
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies unconnected supply pins"
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "grid of $supply: $message"
    }
}

set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} { incr spare_count }
}
if {$spare_count != $count} {
    lappend failures "[expr {$count - $spare_count}] spare cells lost in repair"
}

set cell_count 0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cell_count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
}
puts [format "place: %d cells, RVT %d, LVT %d, SLVT %d (%.1f %%)" $cell_count \
    $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cell_count}]]

set slack_target -47.0
set worst [worst_slack -max]
puts [format "place: worst setup slack %.1f ps against a target of %.1f ps" $worst $slack_target]
if {$worst < $slack_target} {
    puts "place: the placed slack target is missed"
}

if {[llength $failures] > 0} {
    error "place: [join $failures {; }]"
}
