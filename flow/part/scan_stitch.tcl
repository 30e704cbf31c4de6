# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and ports
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

set max_length 300
set needed     [expr {($flop_count + 279) / 280}]
if {$chain_count * $max_length < $flop_count} {
    error "scan_stitch: $flop_count flops need at least [expr {($flop_count + $max_length - 1) / $max_length}] chains of $max_length, the netlist has $chain_count"
}
puts "scan_stitch: $flop_count scan flops in $chain_count chains, ceil(n/280) = $needed"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut into vertical strips of equal count, one a chain. Each
# chain climbs the west half of its strip and comes back down the east half,
# so both of its ends lie near the pins on the south edge. The partition has
# only clk, so every chain stays in one domain.
proc chain_order {members} {
    set by_x  [lsort -integer -index 1 $members]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_drivers $input }
}

set by_x  [lsort -integer -index 1 $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stop    [expr {(($chain + 1) * $flop_count) / $chain_count}]
    set members [chain_order [lrange $by_x $start [expr {$stop - 1}]]]
    set start   $stop

    # scan_in drives the first SI, each QN the next SI, the last QN scan_out.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $previous
        }
    }

    # scan_out is tied low in the RTL, through a port buffer from a shared
    # tie cell. Both go once nothing else reads them.
    set port    [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {[llength [$previous getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm Y] connect $previous
    }
    $port connect $previous
    remove_dead_drivers $old_net
    lappend lengths [llength $members]
}
puts "scan_stitch: chain lengths $lengths"
