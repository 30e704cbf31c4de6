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

source flow/spare_sites.tcl

# ----------------------------------------------------------------------------
# Free standard-cell area and cluster sites
# ----------------------------------------------------------------------------
# The spine's own rows: every row less the partition copies, their halos and
# the hard blockages. The channels and margins under soft blockages hold
# spine cells too, so they count.
set obstacles   [spare_obstacles]
set free_spans  [free_rows $obstacles 0]
set inner_spans [free_rows $obstacles [expr {round($edge_margin * $dbu)}]]
if {[llength $free_spans] == 0} {
    error "spares: no free standard-cell row in the spine"
}
set sites [cluster_sites $free_spans $inner_spans]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# One spare of each kind and a tie-low cell for their inputs.
set spine_spares 0
set untouchable  {}
array set kind_count {}

set cluster 0
foreach site $sites {
    incr spine_spares [build_cluster $cluster $site $spare_kinds]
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
