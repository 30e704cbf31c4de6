# ============================================================================
# synth.tcl : gatesyn synthesis of the partition or the top
# ============================================================================
# Run from the repository root: gatesyn tools/synth.tcl part|top
# SYNTH_DIR, when set, replaces build/syn as the output folder.

set level [lindex $argv 0]
switch -- $level {
    part    { set top epn_part }
    top     { set top epn_top }
    default { error "synth.tcl: level must be part or top, not '$level'" }
}

set out_root build/syn
if {[info exists ::env(SYNTH_DIR)] && $::env(SYNTH_DIR) ne ""} { set out_root $::env(SYNTH_DIR) }
set out   $out_root/$top
set lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef   $::env(FLOW_HOME)/platforms/asap7/lef
set files $::env(RTL_FILES)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF), so the macros, whose Liberty is in
# ns and pF, are read last.
foreach vt {R L SL} {
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib/fakeram_256x128.lib
read_liberty $lib/fakeram7_64x256.lib

read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x128.lef
read_lef $lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, the xp and x1p cells crowd the pins, and scan
# flops come in with the layout's flop swap.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set options {}
if {[info exists ::env(RTL_PARAMETERS)]} {
    foreach parameter $::env(RTL_PARAMETERS) { lappend options -parameter $parameter }
}
if {$level eq "top"} {
    read_rtl -top $top -blackbox epn_part {*}$options $files
} else {
    read_rtl -top $top {*}$options $files
}

# Registers keep the names and polarity of the RTL, for the checks that pair
# them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 4

set SIGNOFF_MODE func
# The grade's clock period and port delays, read before the constraints.
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    source $::env(GRADE_SDC)
}
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/synth.v
report_results            > $out/results.txt
report_cell_usage -flat   > $out/cells.txt
report_estimate           > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set total   0
set buffers 0
set macros  0
set area    0.0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    incr total
    set master    [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[get_property $cell is_macro]}  { incr macros }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { incr vt_count($vt) }
}
proc flop_count {clock} {
    set count 0
    foreach cell [all_registers -cells -clock $clock] {
        if {![get_property $cell is_macro]} { incr count }
    }
    return $count
}
set flops [flop_count clk]
set slvt  [expr {100.0 * $vt_count(SL) / $total}]

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s"    design                 $top]
puts $summary [format "%-28s %d"    cells                  $total]
puts $summary [format "%-28s %d"    logic_cells_no_buffers [expr {$total - $buffers}]]
puts $summary [format "%-28s %d"    buffers                $buffers]
puts $summary [format "%-28s %d"    macros                 $macros]
puts $summary [format "%-28s %d"    flops_clk              $flops]
if {$level eq "top"} {
    puts $summary [format "%-28s %d" flops_hclk [flop_count hclk]]
}
puts $summary [format "%-28s %.1f"  area_um2               $area]
puts $summary [format "%-28s %d"    cells_rvt              $vt_count(R)]
puts $summary [format "%-28s %d"    cells_lvt              $vt_count(L)]
puts $summary [format "%-28s %d"    cells_slvt             $vt_count(SL)]
puts $summary [format "%-28s %.1f"  slvt_pct               $slvt]
puts $summary [format "%-28s %.1f"  worst_slack_ps         [worst_slack]]
puts $summary [format "%-28s %.1f"  total_negative_slack_ps [total_negative_slack]]
close $summary

# gatesyn has no hard cap on a threshold flavour, only the price of leakage
# (set_layout_estimate -figures leak_price), so the limit is checked here.
if {$slvt > 35.0} {
    error [format "synth.tcl: SLVT cells are %.1f %% of %s, over the 35 %% limit" $slvt $top]
}
