# ============================================================================
# spares.tcl : spare cell clusters spread over the partition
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
set spare_total   200
set spare_reach   38.0
set cluster_width 5.0
set narrowest_gap 3.0
set edge_margin   7.0

set db        [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set core      [$block getCoreArea]

source flow/spare_sites.tcl

# ----------------------------------------------------------------------------
# Free standard-cell area and cluster sites
# ----------------------------------------------------------------------------
set obstacles   [spare_obstacles]
set free_spans  [free_rows $obstacles 0]
set inner_spans [free_rows $obstacles [expr {round($edge_margin * $dbu)}]]
if {[llength $free_spans] == 0} {
    error "spares: no free standard-cell row in the core"
}
set sites [cluster_sites $free_spans $inner_spans]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The kinds follow one another across the clusters, so that each cluster of
# six or more holds every kind and the totals stay even.
set clusters [llength $sites]
set kinds    [expr {[llength $spare_kinds] / 2}]
set count    0
array set kind_count {}
set untouchable {}

for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set size [expr {($cluster + 1) * $spare_total / $clusters - $cluster * $spare_total / $clusters}]
    set mix  {}
    for {set member 0} {$member < $size} {incr member} {
        lappend mix {*}[lrange $spare_kinds [expr {2 * (($count + $member) % $kinds)}] [expr {2 * (($count + $member) % $kinds) + 1}]]
    }
    incr count [build_cluster $cluster [lindex $sites $cluster] $mix]
}
foreach object $untouchable { $object setDoNotTouch true }
global_connect

set mix {}
foreach {master kind} $spare_kinds { lappend mix "$kind $kind_count($kind)" }
puts "place: $count spare cells in $clusters clusters ([join $mix {, }])"
