# ============================================================================
# check_floorplan.tcl : floorplan and scan check of the placed partition
# ============================================================================
# Run in OpenROAD: openroad -exit scripts/check_floorplan.tcl, with DEF set
# in the environment. Every failure is listed, and the run then exits 1.

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "check_floorplan: FAIL $text"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_pct      53.0
set utilization_band_pct  1.0
set placed_growth_pct     5.0
set sram_halo_um          1.0
set stack_gap             2.16
set pin_layer            M5
set pin_track_offset      0.012
set track_pitch           0.048
set pin_pitch             0.096
set top_routing_layer    M5
set max_chain_length    300
set chain_basis         280
set sram_orientations   {R0 MY}
set pin_groups {clk rst_n slot_* res_* gout_* gin_* reg_* hyp_* lat_* scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)] || [file size $::env(DEF)] == 0} {
    puts "check_floorplan: FAIL no placed DEF (set DEF to the file)"
    exit 1
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
    puts "check_floorplan: FAIL $::env(DEF) cannot be read: $message"
    exit 1
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] == 0 || [llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0} {
    fail "the DEF holds no die, instances or pins"
    exit 1
}
set die_width [um [$die dx]]
puts [format "check_floorplan: die %.3f x %.3f um" $die_width [um [$die dy]]]

# ----------------------------------------------------------------------------
# SRAM placement and orientation
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs placed, the partition has 8"
}
foreach sram $srams {
    set name   [$sram getName]
    set box    [$sram getBBox]
    set orient [$sram getOrient]
    if {![$sram isFixed] && [$sram getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
    if {$orient ni $sram_orientations} {
        fail "$name has orientation $orient, only $sram_orientations keep the pins on a channel"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set stacked 0
    foreach other $srams {
        set obox [$other getBBox]
        if {[$obox yMin] - [$box yMax] == round($stack_gap * $dbu) && [$obox xMin] == [$box xMin]} { set stacked 1 }
    }
    if {[$box yMax] != [$core yMax] && !$stacked} {
        fail "$name is neither flush with the north edge nor stacked [format %.2f $stack_gap] um under another SRAM"
    }
    if {[$box yMin] % round($track_pitch * $dbu) != 0} {
        fail "$name puts its M4 pins off track (y = [um [$box yMin]] um)"
    }
    foreach other $srams {
        if {$other eq $sram || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Pin edges face their channel: the west macro of each column pair is MY.
set columns {}
foreach sram $srams {
    dict lappend columns [[$sram getBBox] xMin] $sram
}
set column_x [lsort -integer [dict keys $columns]]
foreach {west east} $column_x {
    foreach sram [dict get $columns $west] {
        if {[$sram getOrient] ne "MY"} { fail "[$sram getName] turns its pins away from its channel" }
    }
    if {$east eq ""} continue
    foreach sram [dict get $columns $east] {
        if {[$sram getOrient] ne "R0"} { fail "[$sram getName] turns its pins away from its channel" }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and utilization
# ----------------------------------------------------------------------------
set halo [expr {round($sram_halo_um * $dbu)}]
set keepouts {}
set keepout_area 0.0
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
}

# The keep-outs of neighbouring SRAMs may overlap, so their union is measured
# on the 0.054 x 0.27 um site grid.
set site_w [expr {round(0.054 * $dbu)}]
set site_h [expr {round(0.270 * $dbu)}]
set xs {}
set ys {}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
        set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                set keepout_area [expr {$keepout_area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * double([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                break
            }
        }
    }
}

set cell_area  0.0
set macro_area 0.0
set intruders  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {[$box getDX] * double([$box getDY])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in an SRAM keep-out" }
            break
        }
    }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells in SRAM keep-outs" }

set core_area       [expr {[$core dx] * double([$core dy])}]
set utilization     [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]
set utilization_all [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f %% (cells %.0f um2 over %.0f um2 free of SRAMs and keep-outs), with SRAMs %.1f %%" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {($core_area - $keepout_area) / $dbu / $dbu}] $utilization_all]
# The window has two sides, so that a padded outline fails too. It is
# judged on the printed figure, ends included.
set shown           [format %.1f $utilization]
set min_utilization [expr {$utilization_pct - $utilization_band_pct}]
# The clock tree and repair add their cells after placement (48.5 % placed
# and 52.8 % routed at the frozen layout), so a placed layout's floor is
# lower by that growth with some room. Its ceiling stays.
if {[info exists ::env(PLACED)] && $::env(PLACED)} {
    set min_utilization [expr {$min_utilization - $placed_growth_pct}]
}
set max_utilization [expr {$utilization_pct + $utilization_band_pct}]
if {$shown > $max_utilization} {
    fail [format "utilization %.1f %% is over %.1f %%" $shown $max_utilization]
}
if {$shown < $min_utilization} {
    fail [format "utilization %.1f %% is under %.1f %%" $shown $min_utilization]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set track_dbu  [expr {round($track_pitch * $dbu)}]
set offset_dbu [expr {round($pin_track_offset * $dbu)}]
if {([$die dx] - 2 * $offset_dbu) % $track_dbu != 0} {
    fail "die width $die_width um puts mirrored pins off the M5 tracks"
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes [$bterm getBPins]
    if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] != 1} {
        fail "[$bterm getName] has no single pin shape"
        continue
    }
    set shape [lindex [[lindex $shapes 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x     [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$layer ne $pin_layer} { fail "[$bterm getName] is on $layer" }
    if {[$shape yMin] != [$die yMin]} { fail "[$bterm getName] is not on the south edge" }
    if {($x - $offset_dbu) % $track_dbu != 0} { fail "[$bterm getName] is off the M5 tracks at x = [um $x] um" }
    lappend pins [list [$bterm getName] $x]
}

set expected {}
foreach pattern $pin_groups {
    set group {}
    foreach pin $pins {
        if {[string match $pattern [lindex $pin 0]]} { lappend group [lindex $pin 0] }
    }
    set expected [concat $expected [lsort -dictionary $group]]
}
set placed [lmap pin [lsort -integer -decreasing -index 1 $pins] { lindex $pin 0 }]
if {$placed ne $expected} {
    fail "the pins do not run clk, rst_n, slot_, res_, gout_, gin_, reg_, hyp_, lat_, scan from the inner end"
}
set previous ""
foreach pin [lsort -integer -index 1 $pins] {
    set x [lindex $pin 1]
    if {$previous ne "" && $x - $previous < round($pin_pitch * $dbu)} {
        fail "[lindex $pin 0] is closer than two tracks to its neighbour"
    }
    set previous $x
}
puts "check_floorplan: [llength $pins] signal pins on $pin_layer"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply net [$net getName] uses [$layer getName]"
                break
            }
        }
    }
}

# Signal wires are read from the DEF's NETS section, where each routed
# segment names its layer.
set source  [open $::env(DEF)]
set in_nets 0
set net_name ""
set above   {}
while {[gets $source line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS [0-9]+} $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $line] {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && $net_name ni $above} {
            lappend above $net_name
        }
    }
}
close $source
foreach name [lrange $above 0 9] {
    fail "net $name is routed above $top_routing_layer"
}
if {[llength $above] > 10} {
    fail "[llength $above] nets in all are routed above $top_routing_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# From a net, the scan inputs and ports reached through buffers and inverters.
# Repair may use a clock inverter (CKINVDC) on a data net too.
proc chain_loads {net} {
    set loads {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return $loads
}

# The port at the root of a clock pin, through buffers, inverters and gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach input [$driver getITerms] {
            if {![$input isInputSignal]} continue
            if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set flop_count [dict size $scan_flops]

set chain 0
set lengths {}
set all_domains {}
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots  {}
    set ended  0
    while {$length <= $flop_count} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0 && [llength $flops] == 0} {
            set ended 1
            break
        }
        if {[llength $flops] != 1} {
            fail "chain $chain branches or stops after $length flops"
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict get $scan_flops [$inst getName]] > 0} {
            fail "[$inst getName] sits on chain $chain and on another"
            break
        }
        dict set scan_flops [$inst getName] 1
        lappend roots [clock_root [$inst findITerm CLK]]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { break }
    }
    if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {$length > $max_chain_length} { fail "chain $chain holds $length flops, over $max_chain_length" }
    set domains [lsort -unique $roots]
    if {[llength $domains] > 1 || $domains eq "{}"} {
        fail "chain $chain mixes clock domains: $domains"
    }
    lappend lengths $length
    lappend all_domains {*}$domains
    incr chain
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} { fail "$unchained scan flops are on no chain" }
set needed [expr {($flop_count + $chain_basis - 1) / $chain_basis}]
puts "check_floorplan: $flop_count scan flops in $chain chains on [lsort -unique $all_domains] (lengths $lengths); ceil(n/$chain_basis) = $needed"
if {$chain < ($flop_count + $max_chain_length - 1) / $max_chain_length} {
    fail "$chain chains cannot hold $flop_count flops at $max_chain_length each"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: PASS"
