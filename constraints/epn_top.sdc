# ============================================================================
# epn_top.sdc : top-level constraints, func and shift modes
# ============================================================================
# Units are ps and fF, as in the ASAP7 standard-cell Liberty.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "epn_top.sdc: mode must be func or shift, not '$mode'"
}

set shift_period 5000
set setup_margin   28
set hold_margin     8

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set clk_period $shift_period
} elseif {[info exists ::grade_clk_period]} {
    set clk_period $::grade_clk_period
} else {
    set clk_period 943
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock hclk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set hclk_period $shift_period
} else {
    set hclk_period 2000
}

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $setup_margin [get_clocks hclk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks hclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their own delays take 10% each way.
# They appear only where the partitions are read flat, since the top
# otherwise times each copy by its slow, typical and fast views.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode: scan_en selects every scan input and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode bypasses the reset synchronizers for the whole test.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: scan_en is held low, so only functional paths are timed.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_mode is held low and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set hyp_inputs   [get_ports {hyp_valid hyp_data[*]}]
set hyp_outputs  [get_ports hyp_ready]
set lat_inputs   [get_ports lat_ready]
set lat_outputs  [get_ports {lat_valid lat_data[*]}]
set rans_inputs  [get_ports {rans_slot_valid[*] rans_slot[*] rans_res_ready[*]}]
set rans_outputs [get_ports {rans_slot_ready[*] rans_res_valid[*] rans_res[*]}]
set ahb_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                             ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Spine chain 0 holds the hclk registers. Every other chain, the partitions'
# included, is on clk.
set scan_count [llength [get_ports {scan_in[*]}]]
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 1} {$chain < $scan_count} {incr chain} {
    lappend clk_scan_inputs  "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs   [get_ports $clk_scan_inputs]
set clk_scan_outputs  [get_ports $clk_scan_outputs]
set hclk_scan_inputs  [get_ports {scan_in[0]}]
set hclk_scan_outputs [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the block's own port registers.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $budget $inputs
        set_input_delay  {*}$reference -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0       $outputs
    }
}

set port_delay {hyp 423 lat 376 rans 329}
if {[info exists ::grade_port_delay]} {
    set port_delay $::grade_port_delay
}

if {$mode eq "func"} {
    port_budget $clk_outside   [dict get $port_delay hyp]  $hyp_inputs  $hyp_outputs
    port_budget $clk_outside   [dict get $port_delay lat]  $lat_inputs  $lat_outputs
    port_budget $clk_outside   [dict get $port_delay rans] $rans_inputs $rans_outputs
    port_budget $hclk_outside 1000 $ahb_inputs  $ahb_outputs

    # The scan ports carry no data while scan_en is low. They keep a nominal
    # tenth of the period outside, because the ends of a partition's chains
    # lie up to the die width from the pins.
    set scan_share 0.1
    port_budget $clk_outside  [expr {$scan_share * $clk_period}]  $clk_scan_inputs  $clk_scan_outputs
    port_budget $hclk_outside [expr {$scan_share * $hclk_period}] $hclk_scan_inputs $hclk_scan_outputs
} else {
    set shift_budget 2000
    port_budget $clk_outside  $shift_budget $hyp_inputs  $hyp_outputs
    port_budget $clk_outside  $shift_budget $lat_inputs  $lat_outputs
    port_budget $clk_outside  $shift_budget $rans_inputs $rans_outputs
    port_budget $hclk_outside $shift_budget $ahb_inputs  $ahb_outputs
    port_budget $clk_outside  $shift_budget $clk_scan_inputs  $clk_scan_outputs
    port_budget $hclk_outside $shift_budget $hclk_scan_inputs $hclk_scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# hresetn is an AHB-Lite input: the SoC asserts it at any time and releases
# it on an hclk edge (Coppermine-EPN Integration Notes, section 3). The AHB
# response registers take it from the pin as a synchronous reset, so it is
# timed against hclk like the bus. rst_n is asynchronous in the functional
# mode. In the shift mode test_mode passes it round the synchronizers to
# the clk registers, so it is timed against clk there.
set async_bound [expr {min($clk_period, $hclk_period)}]
if {$mode eq "func"} {
    set hresetn_budget 1000
    set rst_budget     0
} else {
    set hresetn_budget $shift_budget
    set rst_budget     $shift_budget
    port_budget $clk_outside $rst_budget [get_ports rst_n] {}
}
port_budget $hclk_outside $hresetn_budget [get_ports hresetn] {}

# The synchronizers' clears are the only asynchronous reset pins. Each
# reset wire to them gets one clk period after its pin's external delay,
# if it has one.
set reset_clears [get_pins {u_reset.u_*_sync.stage*/RESETN}]
# Asynchronous clears: rst_n is bounded, not timed against a clock.
set_max_delay [expr {$rst_budget + $async_bound}] -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
# Asynchronous clears: hresetn is bounded, not timed against a clock.
set_max_delay [expr {$hresetn_budget + $async_bound}] -ignore_clock_latency -from [get_ports hresetn] -to $reset_clears
# Asynchronous clears: assertion needs no hold and release is synchronized.
set_false_path -hold -from [get_ports {rst_n hresetn}] -to $reset_clears

# ----------------------------------------------------------------------------
# Crossing between clk and hclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. The register-port handshake crosses through
# two-flop synchronizers, and its address, data and response fields are held
# while the request or acknowledge is high. Every crossing path is bounded
# by the faster period, so a held field settles before the synchronized
# strobe that samples it.

# Asynchronous crossing: acknowledge and response fields, bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# Asynchronous crossing: request and held request fields, bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation from clk to hclk.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Asynchronous crossing: no hold relation from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
