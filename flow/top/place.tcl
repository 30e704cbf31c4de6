# ============================================================================
# place.tcl : port buffers, global placement and repair of the spine
# ============================================================================

source flow/top/setup.tcl

set stage place
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

read_timing_views
read_db $top_dir/1_floorplan.odb
read_constraints
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.60

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/top/scan_stitch.tcl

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

# Repair must not remove the port buffers again.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch true
            set buffered 1
        }
    }
    # The net of a buffered data input is held too, so that no gate is
    # rebuilt onto it ahead of the buffer.
    if {$buffered && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk hclk}} {
        $net setDoNotTouch true
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Only the 833 ps grade has spine spares and ID tie pairs.
set spare_layout [expr {[info exists ::env(SPARE_LAYOUT)] ? $::env(SPARE_LAYOUT) : "block"}]
if {$spare_layout ni {block spread}} {
    error "place: SPARE_LAYOUT must be block or spread, not '$spare_layout'"
}
if {$spare_layout eq "spread"} {
    source flow/top/spares.tcl
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The guides have done their work once the cells are spread. The legalizer
# treats every region as a fence, so with the guides kept, the repair
# buffers of later stages could not enter the spine band and piled up in the
# channels between the partitions, where global routing overflowed.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
hold_port_buffers place
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $top_dir/2_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $top_dir/2_place_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $top_dir/2_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/2_place_electrical.rpt
report_design_area

save_stage 2_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $top_dir/2_place.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Utilization counts the standard cells with taps over the core less the
# partitions and their halos.
set dbu        [$block getDbUnitsPerMicron]
set part_halo  1.08
set cell_count 0
set cell_area  0.0
set part_area  0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set part_area [expr {$part_area + ([$master getWidth] / double($dbu) + 2 * $part_halo) \
                                        * ([$master getHeight] / double($dbu) + 2 * $part_halo)}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cell_count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts [format "place: %d cells, RVT %d, LVT %d, SLVT %d (%.1f %%)" $cell_count \
    $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cell_count}]]
puts [format "place: cell area %.1f um2, utilization %.1f %% of %.1f um2 outside the partitions" \
    $cell_area [expr {100.0 * $cell_area / ($core_area - $part_area)}] [expr {$core_area - $part_area}]]

set slack_target -47.0
set worst [worst_slack -max]
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps, against a target of %.1f ps" \
    $worst [total_negative_slack -max] $slack_target]
if {$worst < $slack_target} {
    puts "place: the placed slack target is missed"
}

# ----------------------------------------------------------------------------
# Spare checks
# ----------------------------------------------------------------------------
if {$spare_layout eq "spread"} {
    set failures [check_spine_spares]
    if {[llength $failures] > 0} {
        error "place: [join $failures {; }]"
    }
}
