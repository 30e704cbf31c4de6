# ============================================================================
# spare_sites.tcl : spare cluster sites and clusters, either level
# ============================================================================
# Sourced by flow/part/spares.tcl and flow/top/spares.tcl, which set
# block, dbu, core, db, clock_net and the settings first.

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------
# Macros (the SRAMs, or the partition copies at the top), their halos and
# the hard blockages. Soft blockages hold standard cells, so they count as
# free.
proc spare_obstacles {} {
    global block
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
    return $obstacles
}

# Each row keeps the stretches that no obstacle covers and that are wide
# enough to take part of a cluster. The inner spans keep the edge margin
# from every obstacle as well, so that clusters stay out of the pin edges
# where there is room.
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

# A site keeps the edge margin from the ends of its row stretch where the
# stretch allows, so that no cluster sits in front of a macro's pin edge.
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
# A grid with a pitch of the reach times the square root of two covers every
# point of its own square. A square that holds free rows keeps a site, moved
# to the free point nearest its centre. A site moved off its centre can
# leave parts of its square uncovered, in narrow margins and channels
# above all, and each such point gets a further site, set inward by half the
# reach where that still covers the point.
proc cluster_sites {free_spans inner_spans} {
    global spare_reach dbu core
    set reach     [expr {$spare_reach * $dbu}]
    set core_x0   [$core xMin]
    set core_y0   [$core yMin]
    set columns   [expr {int(ceil([$core dx] / (sqrt(2.0) * $reach)))}]
    set grid_rows [expr {int(ceil([$core dy] / (sqrt(2.0) * $reach)))}]
    set pitch_x   [expr {[$core dx] / double($columns)}]
    set pitch_y   [expr {[$core dy] / double($grid_rows)}]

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
    return $sites
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# One cluster at a site: its own tie-low cell for the spares' inputs, then
# the spares of MIX ({master kind} pairs), in rows of the cluster's width
# for the legalizer to finish. Spares are named by kind and count across
# the level. The tie cell, its net and every spare but the flops join the
# list of untouchable objects.
proc build_cluster {cluster site mix} {
    global block db dbu core clock_net cluster_width kind_count untouchable
    lassign $site site_x site_y
    set left [expr {max([$core xMin], min(round($site_x - $cluster_width * $dbu / 2), [$core xMax] - round($cluster_width * $dbu)))}]
    set x    $left
    set y    $site_y

    set tie     [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_tie_$cluster"]
    set tie_net [odb::dbNet_create $block "spare_low_$cluster"]
    [$tie findITerm L] connect $tie_net
    lappend untouchable $tie $tie_net
    set members [list $tie]

    foreach {master kind} $mix {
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
    return [expr {[llength $members] - 1}]
}
