# ============================================================================
# cts.tcl : clock tree, SRAM balance and timing repair
# ============================================================================

source flow/part/setup.tcl

set stage cts
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

source flow/part/corners.tcl
read_db $part_dir/2_place.odb
read_constraints
set_dont_use $repair_dont_use

set block      [ord::get_db_block]
set placed     [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, while the partition routes
# its clock on M4 and M5 (about 20 ohm/um). With that estimate and SLVT
# buffers the insertion at SS fell from 474 to 339 ps against the default
# RVT tree.
set clock_layer   M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root    BUFx24_ASAP7_75t_SL
set skew_limit    40

set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $skew_limit
set tree_built [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $part_sdc
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Hold is repaired 5 ps past zero, because hold inside a block reads 4 to
# 6 ps worse in flat timing at the top.
set hold_margin 5

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the CDF write data, which reach all four CDF macros, can
# end just over the slew limit (320.5 against 320 ps), so the limits are
# repaired once more behind them.
repair_design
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
report_checks -scene SS -path_delay max -group_path_count 10 -format end > $part_dir/3_cts_setup.rpt
report_checks -scene FF -path_delay min -group_path_count 10 -format end > $part_dir/3_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $part_dir/3_cts_limits.rpt
report_design_area

save_stage 3_cts

# ----------------------------------------------------------------------------
# Clock arrivals at SS
# ----------------------------------------------------------------------------
# Mid-point of the early and late arrival at each clock pin, as the port
# budgets count it.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set register_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend register_times [rise_arrival $pin]
}
set register_times [lsort -real $register_times]
set register_low   [lindex $register_times 0]
set register_high  [lindex $register_times end]
set register_mean  [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts [format "cts: %d registers, SS arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
    [llength $register_times] $register_low $register_high $register_mean [expr {$register_high - $register_low}]]

set failures {}
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
    set time [rise_arrival [get_pins -of_objects $sram -filter "name == clk"]]
    puts [format "cts: %-60s SS arrival %.1f ps, %+.1f against the register mean" [get_full_name $sram] $time [expr {$time - $register_mean}]]
    if {$time < $register_low || $time > $register_high} {
        lappend failures "[get_full_name $sram] clocked outside the registers' arrivals"
    }
}

# ----------------------------------------------------------------------------
# Slack and cell counts
# ----------------------------------------------------------------------------
puts [format "cts: setup at SS WNS %.1f ps, TNS %.1f ps" [worst_slack -max -scene SS] [total_negative_slack -max -scene SS]]
puts [format "cts: hold at FF WNS %.1f ps, TNS %.1f ps" [worst_slack -min -scene FF] [total_negative_slack -min -scene FF]]
puts [format "cts: hold at SS WNS %.1f ps, setup at FF WNS %.1f ps" [worst_slack -min -scene SS] [worst_slack -max -scene FF]]
puts [format "cts: %d cells added by the tree, %d by repair" [expr {$tree_built - $placed}] [expr {$repaired - $tree_built}]]

if {[worst_slack -max -scene SS] < 0} {
    lappend failures "setup missed at SS"
}
if {[worst_slack -min -scene FF] < 0} {
    lappend failures "hold missed at FF"
}
if {[llength $failures] > 0} {
    error "cts: [join $failures {; }]"
}
