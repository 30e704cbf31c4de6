# ============================================================================
# epn_part.sdc : partition constraints, func and shift modes
# ============================================================================
# Units are ps and fF, as in the ASAP7 standard-cell Liberty.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 5000
} elseif {[info exists ::grade_clk_period]} {
    set period $::grade_clk_period
} else {
    set period 943
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode: scan_en selects every scan input and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode is asserted for the whole test.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: scan_en is held low, so only functional paths are timed.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_mode is held low.
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 60% of the period outside the partition and 40% inside, in
# all four placed orientations, counted from the mean clock arrival at the
# partition's own registers.
source /opt/signoff/sdc.tcl
set outside        [at_mean_arrival clk]
set outside_budget [expr {0.6 * $period}]
set data_inputs    [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $outside_budget $data_inputs
set_input_delay  {*}$outside -min 0               $data_inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0               [all_outputs]
