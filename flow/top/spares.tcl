# ============================================================================
# spares.tcl : spine spare clusters and identification tie pairs
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The AO22 stands in for the MUX2 that the kit lacks. Spare flops stay off
# dont_touch, which the tree builder refuses on a sink.
set spare_kinds {
    NAND2x1_ASAP7_75t_R  nand2
    NOR2x1_ASAP7_75t_R   nor2
    INVx1_ASAP7_75t_R    inv
    AO22x1_ASAP7_75t_R   mux2
    DFFHQNx1_ASAP7_75t_R dff
    BUFx4_ASAP7_75t_R    buf4
}
set spare_reach   38.0
set cluster_width 5.0
set narrowest_gap 3.0
set edge_margin   7.0

set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set core      [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------
# The spine's own rows: every row less the partition copies, their halos and
# the hard blockages. The channels and margins under soft blockages hold
# spine cells too, so they count.
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The inner spans keep the edge margin from every obstacle as well, so that
# clusters stay out of the pin edges where there is room.
proc free_rows {obstacles margin} {
    global block dbu narrowest_gap
    set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            set x0 [expr {$x0 - $margin}]; set y0 [expr {$y0 - $margin}]
            set x1 [expr {$x1 + $margin}]; set y1 [expr {$y1 + $margin}]
            if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
            set kept {}
            foreach span $spans {
                lassign $span left right
                if {$x0 > $left}  { lappend kept [list $left [expr {min($right, $x0)}]] }
                if {$x1 < $right} { lappend kept [list [expr {max($left, $x1)}] $right] }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span left right
            if {$right - $left >= $narrowest_gap * $dbu} {
                lappend free [list $left $right [$box yMin]]
            }
        }
    }
    return $free
}

set free_spans  [free_rows $obstacles 0]
set inner_spans [free_rows $obstacles [expr {round($edge_margin * $dbu)}]]
if {[llength $free_spans] == 0} {
    error "spares: no free standard-cell row in the spine"
}

proc nearest_free {x y spans} {
    global edge_margin dbu
    set best ""
    set best_distance Inf
    foreach span $spans {
        lassign $span left right row_y
        set margin   [expr {min(round($edge_margin * $dbu), ($right - $left) / 2)}]
        set free_x   [expr {min(max($x, $left + $margin), $right - $margin)}]
        set distance [expr {hypot($free_x - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $free_x $row_y]
        }
    }
    return $best
}

proc site_distance {x y sites} {
    set nearest Inf
    foreach site $sites {
        lassign $site site_x site_y
        set nearest [expr {min($nearest, hypot($site_x - $x, $site_y - $y))}]
    }
    return $nearest
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
set reach      [expr {$spare_reach * $dbu}]
set core_x0    [$core xMin]
set core_y0    [$core yMin]
set columns    [expr {int(ceil([$core dx] / (sqrt(2.0) * $reach)))}]
set grid_rows  [expr {int(ceil([$core dy] / (sqrt(2.0) * $reach)))}]
set pitch_x    [expr {[$core dx] / double($columns)}]
set pitch_y    [expr {[$core dy] / double($grid_rows)}]

set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x0 [expr {$core_x0 + $column * $pitch_x}]
        set y0 [expr {$core_y0 + $grid_row * $pitch_y}]
        set inside {}
        foreach spans [list $inner_spans $free_spans] {
            foreach span $spans {
                lassign $span left right row_y
                if {$row_y >= $y0 && $row_y < $y0 + $pitch_y && $left < $x0 + $pitch_x && $right > $x0} {
                    lappend inside [list [expr {max($left, $x0)}] [expr {min($right, $x0 + $pitch_x)}] $row_y]
                }
            }
            if {[llength $inside] > 0} break
        }
        if {[llength $inside] == 0} continue
        lappend sites [nearest_free [expr {$x0 + $pitch_x / 2}] [expr {$y0 + $pitch_y / 2}] $inside]
    }
}
set grid_sites [llength $sites]

# The margins and channels are narrow, so a site drawn into one can leave
# the ends of its square uncovered. Each such point gets a further site.
set step [expr {round(4.0 * $dbu)}]
foreach span $free_spans {
    lassign $span left right row_y
    if {($row_y - $core_y0) % $step >= round(0.27 * $dbu)} continue
    for {set x $left} {$x <= $right} {incr x $step} {
        if {[site_distance $x $row_y $sites] <= $reach} continue
        set site [nearest_free [expr {$x + $reach / 2}] [expr {$row_y + $reach / 2}] $free_spans]
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $row_y) > $reach} {
            set site [list $x $row_y]
        }
        lappend sites $site
    }
}
puts [format "spares: %d x %d grid at %.1f x %.1f um, %d sites on the grid and %d added" \
    $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $grid_sites \
    [expr {[llength $sites] - $grid_sites}]]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# One spare of each kind and a tie-low cell for their inputs.
set spine_spares 0
set untouchable  {}
array set kind_count {}

set cluster 0
foreach site $sites {
    lassign $site site_x site_y
    set left [expr {max($core_x0, min(round($site_x - $cluster_width * $dbu / 2), [$core xMax] - round($cluster_width * $dbu)))}]
    set x    $left
    set y    $site_y

    set tie     [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_tie_$cluster"]
    set tie_net [odb::dbNet_create $block "spare_low_$cluster"]
    [$tie findITerm L] connect $tie_net
    lappend untouchable $tie $tie_net
    set members [list $tie]

    foreach {master kind} $spare_kinds {
        if {![info exists kind_count($kind)]} { set kind_count($kind) 0 }
        set spare [odb::dbInst_create $block [$db findMaster $master] "spare_${kind}_$kind_count($kind)"]
        incr kind_count($kind)
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "dff"} { lappend untouchable $spare }
        lappend members $spare
        incr spine_spares
    }

    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x > $left && $x + $width > $left + $cluster_width * $dbu} {
            set x $left
            set y [expr {$y + [[$inst getMaster] getHeight]}]
        }
        $inst setLocation $x [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setPlacementStatus PLACED
        incr x $width
    }
    incr cluster
}
set spine_clusters $cluster

# ----------------------------------------------------------------------------
# Identification tie pairs
# ----------------------------------------------------------------------------
# Each bit of the ID register has a tie-high and a tie-low cell, and only
# one drives the bit. The idle cell is placed against the driving one on a
# legal site, and both are held FIRM and dont_touch, so that a metal-only
# change can move the bit to the other cell. Without this, global placement
# would leave the idle cell, which has no load, anywhere in the spine.
array set id_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_id\w*[./].*)[./]u_(high|low)$} [$inst getName] -> bit side]} continue
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set id_cells($bit,$side) $inst
    set id_bits($bit) 1
}

proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 1 }
    }
    return 0
}

# Fixed cells by row, so that a pair is never set on a tap.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set fixed_in_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend fixed_in_row([$box yMin]) [list [$box xMin] [$box xMax]]
}

set id_pairs 0
foreach bit [lsort -dictionary [array names id_bits]] {
    foreach side {high low} {
        if {![info exists id_cells($bit,$side)]} {
            error "spares: ID bit $bit has no tie-$side cell, so it cannot be changed in metal"
        }
    }
    set high $id_cells($bit,high)
    set low  $id_cells($bit,low)
    if {[drives_load $high] == [drives_load $low]} {
        error "spares: ID bit $bit needs exactly one driving tie cell"
    }
    if {[drives_load $high]} {
        set driver $high; set idle $low
    } else {
        set driver $low; set idle $high
    }

    # The driver's row and site, then the first place to the right that is
    # clear of fixed cells and the free area's ends.
    lassign [$driver getLocation] driver_x driver_y
    set row_y [lindex [nearest_free $driver_x $driver_y $free_spans] 1]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} { set pair_row $row }
    }
    set origin_x [[$pair_row getBBox] xMin]
    set width    [expr {[[$driver getMaster] getWidth] + [[$idle getMaster] getWidth]}]
    set x        [expr {$origin_x + (($driver_x - $origin_x) / $site_width) * $site_width}]
    set placed   0
    for {set attempt 0} {$attempt < 200 && !$placed} {incr attempt} {
        set clear 0
        foreach span $free_spans {
            lassign $span left right span_y
            if {$span_y == $row_y && $x >= $left && $x + $width <= $right} { set clear 1 }
        }
        if {$clear && [info exists fixed_in_row($row_y)]} {
            foreach fixed $fixed_in_row($row_y) {
                lassign $fixed fixed_left fixed_right
                if {$fixed_left < $x + $width && $fixed_right > $x} { set clear 0 }
            }
        }
        if {$clear} {
            set placed 1
        } else {
            set x [expr {$attempt % 2 ? $x + ($attempt + 1) * $site_width : $x - ($attempt + 1) * $site_width}]
        }
    }
    if {!$placed} {
        error "spares: no free sites for the ID tie pair of bit $bit"
    }
    set orient [$pair_row getOrient]
    foreach inst [list $driver $idle] {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch true
        incr x [[$inst getMaster] getWidth]
    }
    lappend fixed_in_row($row_y) [list [expr {$x - $width}] $x]
    incr id_pairs
}

foreach object $untouchable { $object setDoNotTouch true }
global_connect

set mix {}
foreach {master kind} $spare_kinds { lappend mix "$kind $kind_count($kind)" }
puts "place: $spine_spares spine spare cells in $spine_clusters clusters ([join $mix {, }]), $id_pairs ID tie pairs"

# ----------------------------------------------------------------------------
# Check after repair
# ----------------------------------------------------------------------------
# Repair must leave every spare in place, and each ID pair must still abut.
proc check_spine_spares {} {
    global block spine_spares id_cells id_bits
    set failures {}
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} { incr found }
    }
    if {$found != $spine_spares} {
        lappend failures "[expr {$spine_spares - $found}] spine spare cells lost in repair"
    }
    foreach bit [array names id_bits] {
        set high [$id_cells($bit,high) getBBox]
        set low  [$id_cells($bit,low) getBBox]
        if {[$high yMin] != [$low yMin] || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
            lappend failures "ID tie cells of bit $bit no longer abut"
        }
    }
    return $failures
}
