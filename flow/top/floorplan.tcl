# ============================================================================
# floorplan.tcl : top outline, partitions, pins, guides, taps and grid
# ============================================================================

source flow/top/setup.tcl

set stage floorplan
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

read_physical_views
read_timing_views
read_verilog $::env(TOP_NETLIST)
link_design epn_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}
proc on_step {value step} {
    set ratio [expr {$value / $step}]
    return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

# ----------------------------------------------------------------------------
# Partition copies
# ----------------------------------------------------------------------------
set copies {
    u_part0 R0
    u_part1 MY
    u_part2 MX
    u_part3 R180
}
foreach {name orient} $copies {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "floorplan: $name is not a placed-block instance"
    }
    set part_master [$inst getMaster]
}
set part_width  [expr {[$part_master getWidth]  / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# A mirrored pin at x0 + W - x stays on an M5 track only if W is 0.024 um
# above a multiple of the 0.048 um pitch.
set m5_pitch   0.048
set m5_offset  0.012
if {![on_step [expr {$part_width - 0.024}] $m5_pitch]} {
    error "floorplan: partition width $part_width puts mirrored pins off the M5 tracks"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Partition origins lie on multiples of 0.432 um in x, the common multiple of
# the 0.054 um site and the M5 pitch, and of 0.54 um (two rows) in y. The
# core starts one such step in, so both grids count from the core edge too.
# The spine band carries every wire between the partitions' pins and the
# spine below M6, since the partitions own M1 to M5 over their outlines.
# The height follows from the partitions, the band and the margins. The
# width is 1.5 times the height: the west margin is half of what the
# partitions and the channel leave, rounded down to the grid, and the east
# margin takes the rest.
set site_width   0.054
set row_height   0.27
set x_step       0.432
set y_step       0.54
set margin       8.0
set channel     10.0
set spine_band  45.0
set aspect       1.5

set core_left   $x_step
set core_bottom $y_step

set south_y     [snap_up $margin $y_step]
set spine       [snap_up $spine_band $y_step]
set north_y     [expr {$south_y + $part_height + $spine}]
set die_height  [expr {$north_y + $part_height + $south_y}]

set die_width   [expr {round($aspect * $die_height / $site_width) * $site_width}]
set pair_width  [expr {[snap_up [expr {$part_width + $channel}] $x_step] + $part_width}]
set west_x      [snap_down [expr {($die_width - $pair_width) / 2}] $x_step]
set east_x      [expr {$west_x + $pair_width - $part_width}]
if {$die_width - $east_x - $part_width < $west_x} {
    error "floorplan: east margin narrower than the west margin"
}

set core_right  [expr {$die_width  - $core_left}]
set core_top    [expr {$die_height - $core_bottom}]
set centre_x    [expr {$die_width  / 2}]
set centre_y    [expr {$die_height / 2}]

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $part_width $part_height]
puts [format "floorplan: west x %.3f, east x %.3f, channel %.3f, south y %.3f, north y %.3f, spine %.3f" \
    $west_x $east_x [expr {$east_x - $west_x - $part_width}] $south_y $north_y $spine]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# M1 holds only cell pins and rails, so signal routing starts on M2.
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
set origins [dict create \
    u_part0 [list $west_x $north_y] \
    u_part1 [list $east_x $north_y] \
    u_part2 [list $west_x $south_y] \
    u_part3 [list $east_x $south_y]]

foreach {name orient} $copies {
    place_macro -macro_name $name -location [dict get $origins $name] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Every signal pin must face the spine and sit on a top M5 track.
foreach {name orient} $copies {
    set inst  [$block findInst $name]
    set box   [$inst getBBox]
    if {$name in {u_part0 u_part1}} {
        set spine_edge [$box yMin]
    } else {
        set spine_edge [$box yMax]
    }
    set off_track 0
    set off_edge  0
    set count     0
    set low_x     [$box xMax]
    set high_x    [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin  [$iterm getBBox]
        set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {($x - round($m5_offset * $dbu)) % round($m5_pitch * $dbu) != 0} { incr off_track }
        if {[$pin yMin] != $spine_edge && [$pin yMax] != $spine_edge} { incr off_edge }
        set low_x  [expr {min($low_x, $x)}]
        set high_x [expr {max($high_x, $x)}]
        incr count
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    if {$off_track || $off_edge} {
        error "floorplan: $name has $off_track pins off the M5 tracks and $off_edge off its spine edge"
    }
    if {![on_step [expr {$x0 - $core_left}] $site_width] || ![on_step [expr {$y0 - $core_bottom}] $row_height]} {
        error "floorplan: $name at ($x0, $y0) is off the placement grid"
    }
    dict set pin_span $name [list [expr {$low_x / double($dbu)}] [expr {$high_x / double($dbu)}]]
    puts [format "floorplan: %-7s %-4s at (%.3f, %.3f), %d pins on track" $name $orient $x0 $y0 $count]
}

# ----------------------------------------------------------------------------
# Partition halos and taps
# ----------------------------------------------------------------------------
set part_halo 1.08

foreach {name orient} $copies {
    set box [[$block findInst $name] getBBox]
    create_blockage -inst $name -region [list \
        [expr {[$box xMin] / double($dbu) - $part_halo}] [expr {[$box yMin] / double($dbu) - $part_halo}] \
        [expr {[$box xMax] / double($dbu) + $part_halo}] [expr {[$box yMax] / double($dbu) + $part_halo}]]
}

# The channels between the partitions are left to wires. Filled with spine
# logic by the placer, the channel north of the band took the band's
# overflow and its nets went round over u_part1.
set channel_west [expr {$west_x + $part_width + $part_halo}]
set channel_east [expr {$east_x - $part_halo}]
create_blockage -soft -region [list $channel_west $core_bottom $channel_east [expr {$south_y + $part_height}]]
create_blockage -soft -region [list $channel_west $north_y $channel_east $core_top]

# No port lies on the north edge, so no logic belongs in the north margin.
# Left open, it took spine logic that overflowed the band, and the wires
# back to the band crossed the north copies on M7. The blockage is soft,
# since the taps stand in the margin's rows.
set north_margin_bottom [expr {$north_y + $part_height + $part_halo}]
create_blockage -soft -region [list [expr {$west_x - $part_halo}] $north_margin_bottom \
    [expr {$east_x + $part_width + $part_halo}] $core_top]

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $part_halo \
    -halo_width_y $part_halo


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each interface gets its own stretch of edge. Hyperprior and latent face the
# spine band from the west and east, about half a micron a pin, the lanes
# meet the channel on the south edge, and the clock enters at the southwest
# corner.
set beat_span   134.0
set group_gap     4.0
set corner_keep   8.0
set beat_low    [expr {$centre_y - $beat_span / 2}]
set beat_high   [expr {$centre_y + $beat_span / 2}]

# The chains of u_part1 and u_part3 leave on the east edge, beside their
# own scan pins at the partitions' outer ends. From the west edge they took
# 800 ps of wire.
proc chain_ports {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names [format {scan_in\[%d\]} $chain] [format {scan_out\[%d\]} $chain]
    }
    return $names
}
set spine_chains 16
set part_chains  39
set east_north_scan [chain_ports [expr {$spine_chains + $part_chains}]     $part_chains]
set east_south_scan [chain_ports [expr {$spine_chains + 3 * $part_chains}] $part_chains]
set west_scan {}
foreach first [list 0 $spine_chains [expr {$spine_chains + 2 * $part_chains}]] \
        count [list $spine_chains $part_chains $part_chains] {
    set west_scan [concat $west_scan [chain_ports $first $count]]
}

set west_groups [list \
    test  [concat scan_en test_mode rst_n $west_scan]   $corner_keep                      [expr {$beat_low - $group_gap}] \
    hyp   {hyp_*}                                       $beat_low                         $beat_high \
    ahb   {hclk hresetn ahb_*}                          [expr {$beat_high + $group_gap}]  [expr {$die_height - $corner_keep}]]
set east_groups [list \
    scan_north $east_north_scan                         [expr {$beat_high + $group_gap}]  [expr {$die_height - $corner_keep}] \
    lat   {lat_*}                                       $beat_low                         $beat_high \
    scan_south $east_south_scan                         $corner_keep                      [expr {$beat_low - $group_gap}]]

set lane_width 22.0
set lane_gap    1.0
set south_groups {}
foreach {lane slot} {2 -2 0 -1 1 0 3 1} {
    set begin [expr {$centre_x + $slot * ($lane_width + $lane_gap) + $lane_gap / 2}]
    lappend south_groups $lane $begin [expr {$begin + $lane_width}]
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# Lane k's buses are bits 16k to 16k+15 of rans_slot and 38k to 38k+37 of
# rans_res.
proc lane_ports {lane} {
    set names {}
    foreach single {rans_slot_valid rans_slot_ready rans_res_valid rans_res_ready} {
        lappend names "$single\[$lane\]"
    }
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} { lappend names "rans_slot\[$bit\]" }
    for {set bit [expr {38 * $lane}]} {$bit < 38 * ($lane + 1)} {incr bit} { lappend names "rans_res\[$bit\]" }
    return $names
}

set placed_ports {}
foreach {group patterns begin end} $west_groups {
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $begin $end]
    set placed_ports [concat $placed_ports $names]
}
foreach {group patterns begin end} $east_groups {
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $begin $end]
    set placed_ports [concat $placed_ports $names]
}
foreach {lane begin end} $south_groups {
    set names [lane_ports $lane]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $begin $end]
    set placed_ports [concat $placed_ports $names]
}

set clock_x [expr {$m5_offset + 40 * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.144] -pin_size {0.024 0.288}
lappend placed_ports clk

set all_ports [port_names *]
if {[llength [lsort -unique $placed_ports]] != [llength $all_ports]} {
    error "floorplan: pin groups hold [llength [lsort -unique $placed_ports]] of [llength $all_ports] signal ports"
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/top/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# Registers that must sit in one place get an inclusive region, which holds
# them and leaves the room free to other cells. Instance names carry escaped
# brackets, which are dropped before matching.
proc guide {name box patterns {extra {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    foreach inst $extra {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: guide $name holds no instance"
    }
    puts [format "floorplan: guide %-10s %4d cells in (%.1f %.1f %.1f %.1f)" $name $members $x0 $y0 $x1 $y1]
}

set spine_bottom [expr {$south_y + $part_height + $part_halo}]
set spine_top    [expr {$north_y - $part_halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set margin_west  [expr {$west_x - $part_halo}]
set margin_east  [expr {$east_x + $part_width + $part_halo}]
set margin_south [expr {$south_y - $part_halo}]
set centre_half  20.0

proc logic_cone {pattern} {
    set cone {}
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend front $inst }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
                    if {[dict exists $cone $driver]} continue
                    dict set cone $driver 1
                    lappend next $driver
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}

proc load_cone {pattern} {
    set cone {}
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend front $inst }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set load [$sink getInst]
                    if {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} continue
                    if {[dict exists $cone $load]} continue
                    dict set cone $load 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}

# Gather and broadcast registers at the die centre, with the register file,
# whose response logic takes reg_ready and reg_rdata of all four copies
# straight from their pins, and the clk half of the bus bridge, which feeds
# the register file. The inverters and buffers behind the gather and
# broadcast registers, and the register file's and bridge's own logic, go
# with them. Left free, the placer spread that logic into the margins, and
# its wires back to the partition pins took most of the M6 and M7 tracks
# over the south copies.
guide centre [list [expr {$centre_x - $centre_half}] $spine_bottom [expr {$centre_x + $centre_half}] $spine_top] {
    u_gather.* u_hyp.part_hyp_* u_hyp.u_broadcast_gate.* u_regs.* u_bridge.*
} [concat [load_cone u_gather.gin_data*] [load_cone u_hyp.part_hyp_data*] [logic_cone u_regs.*] [logic_cone u_bridge.*]]

# Pin registers in the margins
guide hyp_pins [list $core_left $beat_low $margin_west $beat_high] {
    u_hyp.pin_data* u_hyp.pin_valid* u_hyp.hyp_ready* u_hyp.u_pin_gate.*
}

foreach {lane begin end} $south_groups {
    guide lane${lane}_pins [list $begin $core_bottom $end $margin_south] [list \
        u_lane$lane.slot_data* u_lane$lane.slot_valid* u_lane$lane.rans_slot_ready* u_lane$lane.rans_res*]
}


# The beat and position selects in front of the latent output register go
# with it to the east margin. Placed beside the western alignment buffers,
# they would take read_pointer across the die and the data back again in
# one cycle.
guide lat_pins [list $margin_east $beat_low $core_right $beat_high] {
    u_lat.lat_data* u_lat.lat_valid* u_lat.u_output_gate.*
} [logic_cone {u_lat.lat_data*}]

# Logic that serves one partition, in the half of the spine beside its pins,
# up to the centre guide.
foreach part {0 1 2 3} {
    lassign [dict get $pin_span u_part$part] x0 x1
    if {$part % 2 == 0} {
        set x1 [expr {min($x1, $centre_x - $centre_half)}]
    } else {
        set x0 [expr {max($x0, $centre_x + $centre_half)}]
    }
    if {$part < 2} {
        set y0 $spine_middle
        set y1 $spine_top
    } else {
        set y0 $spine_bottom
        set y1 $spine_middle
    }
    guide part${part}_side [list $x0 $y0 $x1 $y1] [list \
        "u_lat.g_part\\\[$part\\\].*" "u_reset.part_reset_n\\\[$part\\\]*" \
        u_lane$part.return_* u_lane$part.credit_pulse*]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/top/pdn.tcl

save_stage 1_floorplan
