# ============================================================================
# scan_stitch.tcl : spine scan chains stitched by domain and location
# ============================================================================

set block [ord::get_db_block]

set max_length 300
set basis      280

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or hclk"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Spine chains
# ----------------------------------------------------------------------------
# Chains whose scan_in reaches a partition pin, straight or through its port
# buffer, belong to the partitions. Of the others, chain 0 carries hclk, as
# the constraints expect, and the rest carry clk.
proc port_loads {port} {
    set loads {}
    set nets  [list [$port getNet]]
    while {[llength $nets]} {
        set net   [lindex $nets 0]
        set nets  [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set spine_chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set to_partition 0
    foreach iterm [port_loads [$block findBTerm "scan_in\[$chain\]"]] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set to_partition 1 }
    }
    if {!$to_partition} { lappend spine_chains $chain }
}

set hclk_flops [dict get $domains hclk]
set clk_flops  [dict get $domains clk]
set hclk_needed [expr {([llength $hclk_flops] + $basis - 1) / $basis}]
set clk_needed  [expr {([llength $clk_flops]  + $basis - 1) / $basis}]
if {[llength $spine_chains] == $chain} {
    error "scan_stitch: no scan_in port reaches a partition"
}
puts "scan_stitch: [llength $clk_flops] clk and [llength $hclk_flops] hclk flops need\
      $clk_needed + $hclk_needed chains, the spine has [llength $spine_chains]"
if {[lindex $spine_chains 0] != 0 || $hclk_needed != 1} {
    error "scan_stitch: hclk needs chain 0 alone, found spine chains $spine_chains and $hclk_needed hclk chains"
}
set clk_chains [lrange $spine_chains 1 end]
if {[llength $clk_chains] * $max_length < [llength $clk_flops]} {
    error "scan_stitch: [llength $clk_flops] clk flops need\
           [expr {([llength $clk_flops] + $max_length - 1) / $max_length}] chains of at most $max_length,\
           the spine has [llength $clk_chains]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are cut into vertical strips of equal count, one a chain. Each chain
# climbs the west half of its strip and comes back down the east half. A
# chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out outside the scan path, so such a flop trades
# places with the one before it.
proc chain_order {members} {
    set by_x  [lsort -integer -index 1 $members]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [concat $west $east]
    if {[string match *sync.stage1* [[lindex $order end 0] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    return $order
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

# The chain starts behind the port buffer of scan_in, where there is one.
proc chain_source {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$port getName]_net"]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

proc stitch {chain members} {
    set block [ord::get_db_block]
    set previous [chain_source [$block findBTerm "scan_in\[$chain\]"]]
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

    # scan_out is tied low in the RTL. It gets a port buffer at its pin, and
    # the tie goes once nothing else reads it.
    set port    [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    set pin [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 2000))}] \
                        [expr {max([$core yMin], min([$pin yMin], [$core yMax] - 1000))}]
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }
    return [llength $members]
}

set lengths {}
lappend lengths [stitch 0 [chain_order $hclk_flops]]

set by_x  [lsort -integer -index 1 $clk_flops]
set count [llength $by_x]
set start 0
set index 0
foreach chain $clk_chains {
    set stop [expr {(($index + 1) * $count) / [llength $clk_chains]}]
    lappend lengths [stitch $chain [chain_order [lrange $by_x $start [expr {$stop - 1}]]]]
    set start $stop
    incr index
}
global_connect
puts "scan_stitch: spine chains $spine_chains, lengths $lengths"
