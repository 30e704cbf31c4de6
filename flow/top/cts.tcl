# ============================================================================
# cts.tcl : clk trunk, branches, spine and hclk trees, repair
# ============================================================================

source flow/top/setup.tcl

set stage cts
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/top/corners.tcl
read_db $top_dir/2_place.odb
read_constraints
set_dont_use $repair_dont_use

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set placed [llength [$block getInsts]]

set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set partitions {u_part0 u_part1 u_part2 u_part3}

# Rising clk arrival at a pin at SS, as {early late}.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# Each spine clock gate drives 128 or 256 registers. Behind one ICGx1 the
# tree builder stacked five levels, and the gated registers came 70 to 290 ps
# after the free ones. Each gate is therefore split into clones of at most
# 32 registers, placed at their group's centre, so that every gated branch
# is the gate net's tree, one stronger gate and a short leaf.
set gate_group  32
set gate_master ICGx3_ASAP7_75t_SL

# Halves a list of {iterm x y} along its longer side until each part is
# small enough.
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_sinks [lrange $sorted $half end] $size]]
}

set clone_count 0
set gate_count  0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gate_count
    $gate swapMaster [$db findMaster $gate_master]
    set gclk  [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set first 1
    foreach group [split_sinks $sinks $gate_group] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x  [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$first} {
            $gate setLocation $x $y
            set first 0
            continue
        }
        incr clone_count
        set clone [odb::dbInst_create $block [$db findMaster $gate_master] clock_gate_clone_$clone_count]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clock_gate_clone_${clone_count}_net]
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    }
}
global_connect
puts [format "cts: %d clock gates split into %d, at most %d registers each, as %s" \
    $gate_count [expr {$gate_count + $clone_count}] $gate_group $gate_master]

# ----------------------------------------------------------------------------
# Root and branches
# ----------------------------------------------------------------------------
# The root buffer sits at the die centre. Four branch buffers beside it
# drive the partition clock pins at the inner corners over equal wires, and
# a fifth drives the spine's own tree.
set trunk_cell  BUFx24_ASAP7_75t_SL
set branch_cell BUFx16f_ASAP7_75t_SL
set branch_step 3.0

set root [insert_buffer -buffer_cell $trunk_cell -net clk -location [list $centre_x $centre_y] \
    -buffer_name clock_root -net_name clock_root_net]
set root_name [get_full_name $root]

set branch_inputs {}
set branch_cells  {}
foreach part $partitions {
    set pin_box [[[$block findInst $part] findITerm clk] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set x [expr {$centre_x + ($pin_x > $centre_x ? $branch_step : -$branch_step)}]
    set y [expr {$centre_y + ($pin_y > $centre_y ? $branch_step : -$branch_step)}]
    set branch [insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $part/clk] -location [list $x $y] \
        -buffer_name clock_branch_$part -net_name clock_branch_${part}_net]
    lappend branch_inputs [get_full_name $branch]/A
    lappend branch_cells  [get_full_name $branch]
    puts [format "cts: branch to %s clk pin at (%.3f, %.3f), %.1f um from the centre" $part $pin_x $pin_y \
        [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]]
}

set root_net   [get_nets -of_objects [get_pins $root_name/Y]]
set spine_load {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[get_full_name $pin] ni $branch_inputs} { lappend spine_load $pin }
}
set spine_branch [insert_buffer -buffer_cell $branch_cell -load_pins $spine_load \
    -location [list $centre_x [expr {$centre_y - $branch_step}]] \
    -buffer_name clock_branch_spine -net_name clock_spine_net]
set spine_branch_name [get_full_name $spine_branch]
set spine_net [get_full_name [get_nets -of_objects [get_pins $spine_branch_name/Y]]]

# The clock gates take their own branch from the root. On the spine tree
# they would be clocked as late as the registers, and their own trees would
# then add 70 to 130 ps to the gated registers.
set gate_pins [lmap gate [get_cells -filter "ref_name =~ ICG*"] {get_pins [get_full_name $gate]/CLK}]
set gate_branch [insert_buffer -buffer_cell $branch_cell -load_pins $gate_pins \
    -location [list $centre_x [expr {$centre_y + $branch_step}]] \
    -buffer_name clock_branch_gates -net_name clock_gate_net]
set gate_branch_name [get_full_name $gate_branch]
set gate_net [get_full_name [get_nets -of_objects [get_pins $gate_branch_name/Y]]]
[[$block findInst $gate_branch_name] findITerm A] connect [$block findNet [get_full_name $root_net]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk runs east along the south margin and north up the channel
# between the southern partitions, with repeaters at equal steps. They are
# placed from the root back towards the pin, each in front of the last.
set pin_box   [[$block findBTerm clk] getBBox]
set port_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set margin_y  3.5
set repeaters 5

set east_run  [expr {$centre_x - $port_x}]
set north_run [expr {$centre_y - $margin_y}]
set length    [expr {$east_run + $north_run}]
set step      [expr {$length / ($repeaters + 1)}]

set trunk_cells [list $root_name]
for {set index $repeaters} {$index >= 1} {incr index -1} {
    set distance [expr {$index * $step}]
    if {$distance <= $east_run} {
        set location [list [expr {$port_x + $distance}] $margin_y]
    } else {
        set location [list $centre_x [expr {$margin_y + $distance - $east_run}]]
    }
    set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lindex $trunk_cells 0]/A] \
        -location $location -buffer_name clock_trunk_$index -net_name clock_trunk_${index}_net]
    set trunk_cells [linsert $trunk_cells 0 [get_full_name $repeater]]
}
puts [format "cts: trunk %.1f um (%.1f east, %.1f north), %d repeaters %.1f um apart" \
    $length $east_run $north_run $repeaters $step]

# Double width and spacing on M6 and M7 for the trunk, and on the short
# root and branch nets at the centre.
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}

set trunk_nets [list clk]
foreach cell $trunk_cells {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
}
foreach part $partitions {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $part/clk]]]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Spine and hclk trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunk stays as built. The nets
# behind the spine's clock gates are listed too, or their registers would
# hang on the gate outputs unbuffered.
set clock_layer   M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root    BUFx24_ASAP7_75t_SL
set skew_limit    30

set tree_nets [list $spine_net $gate_net hclk]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}

set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root -max_skew $skew_limit

# The tree builder may give a gate's small branch a string of single
# buffers, each driving the next, to match the levels of larger branches.
# Routed, such a string came out 44 ps later than this stage's estimate
# (seven BUFx24 in front of 32 registers), while a padded branch came out
# as estimated. Each string is cut down to its last buffer, and the branch
# is padded to the target below like the others.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

set chain_buffers 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set gate_inst [$block findInst [get_full_name $gate]]
    set head [[$gate_inst findITerm GCLK] getNet]
    while 1 {
        set load [single_load $head]
        if {$load eq "NULL"} break
        set first [$load getInst]
        if {![string match BUF* [[$first getMaster] getName]]} break
        set middle [[$first findITerm Y] getNet]
        set next [single_load $middle]
        if {$next eq "NULL" || ![string match BUF* [[[$next getInst] getMaster] getName]]} break
        $next disconnect
        $next connect $head
        odb::dbInst_destroy $first
        odb::dbNet_destroy $middle
        incr chain_buffers
    }
}
puts "cts: $chain_buffers buffers taken out of single-load strings behind the clock gates"
set tree_built [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# Reading the SDC again would bring back the platform's clock wire values,
# so the clock layer is set once more behind it.
set ::clock_tree_built 1
read_sdc $top_sdc
free_test_ports
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spine balance
# ----------------------------------------------------------------------------
# A partition register sees the partition pin arrival plus the view's clock
# tree path, taken here at the pin's slew as the mid-point of its early and
# late tables. Buffers in front of the spine tree delay it to that mean.
proc tree_path_table {view kind} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "cts: no $kind clock tree path in $view"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
        error "cts: no template $template in $view"
    }
    return [list [split $index ,] [split $values ,]]
}

proc table_at {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set view       $tree_views_dir/epn_part_SS.lib
set early_path [tree_path_table $view min]
set late_path  [tree_path_table $view max]

proc partition_registers {} {
    global partitions early_path late_path
    set times {}
    foreach part $partitions {
        set pin   [get_pins $part/clk]
        set slew  [get_property $pin slew_max_rise]
        set start [lindex [rise_arrival $pin] 1]
        lappend times [expr {$start + ([table_at $early_path $slew] + [table_at $late_path $slew]) / 2}]
    }
    return $times
}

proc spine_registers {} {
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend times [lindex [rise_arrival $pin] 1]
    }
    return [lsort -real $times]
}

# Registers behind a clock pin, through the tree's buffers.
proc clock_sinks {pin} {
    set sinks {}
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set ref  [get_property $cell ref_name]
        if {[string match BUF* $ref] || [string match INV* $ref]} {
            set sinks [concat $sinks [clock_sinks [get_pins [get_full_name $cell]/Y]]]
        } elseif {[string match ICG* $ref]} {
            set sinks [concat $sinks [clock_sinks [get_pins [get_full_name $cell]/GCLK]]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

proc sink_mean {sinks} {
    return [mean [lmap pin $sinks {lindex [rise_arrival $pin] 1}]]
}

# Each branch is padded on its own up to the partition registers' mean: the
# free spine tree by buffers in front of its whole tree, and each clock gate
# by buffers in front of its clock pin. The gates' trees differ by up to
# 180 ps with their spread, which one shared pad cannot match.
set pad_cell BUFx4f_ASAP7_75t_SL
set pad_step 2.0
set pads     {}
# Routed, the top's clock wires come out faster than this stage's estimate:
# in the first routed top the flat clock check had the spine registers'
# mean 23.5 ps before the partition registers' at SS, where this stage had
# them 1 ps apart. The spine's branches are padded to that much later.
set spine_lead 23.5
set target   [expr {[mean [partition_registers]] + $spine_lead}]

set branches [list [list spine [get_pins $spine_branch_name/Y] $spine_net]]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    lappend branches [list $name [get_pins $name/GCLK] [get_pins $name/CLK]]
}

foreach branch $branches {
    lassign $branch name source pad_point
    set sinks [clock_sinks $source]
    set mean  [sink_mean $sinks]
    set count 0
    set box   [[sta::sta_to_db_inst [get_cells [expr {$name eq "spine" ? $spine_branch_name : $name}]]] getBBox]
    set pad_x [expr {[$box xMin] / double($dbu)}]
    set pad_y [expr {[$box yMin] / double($dbu)}]
    set pad_direction [expr {$pad_x < $centre_x ? 1 : -1}]
    while {$mean < $target} {
        if {$name eq "spine"} {
            set pad [insert_buffer -buffer_cell $pad_cell -net $pad_point \
                -location [list $pad_x $pad_y] -buffer_name clock_pad -net_name clock_pad_net]
        } else {
            set pad [insert_buffer -buffer_cell $pad_cell -load_pins $pad_point \
                -location [list $pad_x $pad_y] -buffer_name clock_pad -net_name clock_pad_net]
        }
        lappend pads [get_full_name $pad]
        incr count
        set pad_x [expr {$pad_x + $pad_direction * $pad_step}]
        estimate_parasitics -placement
        set later [sink_mean $sinks]
        set delay [expr {$later - $mean}]
        set mean  $later
        if {$target - $mean < $delay / 2} break
    }
    puts [format "cts: branch %-44s %5d registers, %d pads, mean %.1f ps against %.1f" \
        $name [llength $sinks] $count $mean $target]
}

# Repair and legalization must leave the balanced tree as it is, so every
# clock buffer and gate is held in place and kept from resizing.
detailed_placement
estimate_parasitics -placement
set spine_times [spine_registers]
puts [format "cts: balanced tree, spine registers at SS %.1f to %.1f ps, mean %.1f" \
    [lindex $spine_times 0] [lindex $spine_times end] [mean $spine_times]]

set fixed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clock_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend fixed_cells $inst
    }
}
foreach inst $fixed_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
puts "cts: [llength $fixed_cells] clock cells held"


# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Hold is repaired 5 ps past zero, as in the partition, because hold reads
# a few picoseconds worse in flat timing.
set hold_margin 5

# Slew and wire length were repaired at placement and the tree changes
# neither. A second repair_design here added 8,248 buffers for long wires
# on the placement estimate, which spilled from the full centre into the
# channels between the partitions and overflowed global routing there.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
hold_port_buffers cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set repaired [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_latency -scenes SS -digits 1
report_clock_skew -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $top_dir/3_cts_setup.rpt
report_checks -scene SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $top_dir/3_cts_worst.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $top_dir/3_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $top_dir/3_cts_limits.rpt
report_design_area

save_stage 3_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $top_dir/3_cts.v

# ----------------------------------------------------------------------------
# Clock arrivals at SS
# ----------------------------------------------------------------------------
set failures {}

set trunk_end [lindex [rise_arrival [get_pins $root_name/A]] 1]
puts [format "cts: clk pin to root input %.1f ps at SS" $trunk_end]

foreach part $partitions {
    lassign [rise_arrival [get_pins $part/clk]] early late
    puts [format "cts: %-8s clk pin SS arrival %.1f ps" $part $late]
}
set part_times [partition_registers]
puts [format "cts: partition registers, pin arrival plus view mid-point, %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$part_times] [tcl::mathfunc::max {*}$part_times]]

set spine_times [spine_registers]
set spine_low   [lindex $spine_times 0]
set spine_high  [lindex $spine_times end]
set spine_mean  [mean $spine_times]
puts [format "cts: %d spine registers, SS arrival %.1f to %.1f ps, mean %.1f, skew %.1f" [llength $spine_times] \
    $spine_low $spine_high $spine_mean [expr {$spine_high - $spine_low}]]
puts [format "cts: spine mean against partition registers %+.1f ps" [expr {$spine_mean - [mean $part_times]}]]

set hclk_times {}
foreach pin [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend hclk_times $late }
}
puts [format "cts: %d hclk registers, SS arrival %.1f to %.1f ps" [llength $hclk_times] \
    [tcl::mathfunc::min {*}$hclk_times] [tcl::mathfunc::max {*}$hclk_times]]

# ----------------------------------------------------------------------------
# Slack and cell counts
# ----------------------------------------------------------------------------
puts [format "cts: setup at SS WNS %.1f ps, TNS %.1f ps" [worst_slack -max -scene SS] [total_negative_slack -max -scene SS]]
puts [format "cts: hold at FF WNS %.1f ps, TNS %.1f ps" [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
puts [format "cts: hold at SS WNS %.1f ps, setup at FF WNS %.1f ps" [worst_slack -min -scene SS] [worst_slack -max -scene FF]]
puts [format "cts: %d cells added by the trunk and trees, %d by repair" [expr {$tree_built - $placed}] [expr {$repaired - $tree_built}]]

if {[worst_slack -min -scene FF] < 0} {
    lappend failures "hold missed at FF"
}
check_untimed_ends
if {[llength $failures] > 0} {
    error "cts: [join $failures {; }]"
}
