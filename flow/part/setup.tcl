# ============================================================================
# setup.tcl : kit views and settings for the partition
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM

set part_dir   $::env(PART_DIR)
set part_sdc   constraints/epn_part.sdc
set vt_flavors {R L SL}

# The grade's clock period and port delays, read before the constraints.
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    source $::env(GRADE_SDC)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    global lef_dir vt_flavors
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram7_64x256.lef
}

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------
# The cells' Liberty is in ps and fF and must come first, because the first
# file read sets the units of the SDC. The SRAM views are in ns and pF.
proc read_timing_views {} {
    global lib_dir vt_flavors
    foreach vt $vt_flavors {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
}

# ----------------------------------------------------------------------------
# Constraints and wire estimates
# ----------------------------------------------------------------------------
proc read_constraints {} {
    global platform part_sdc
    read_sdc $part_sdc
    free_test_ports
    source $platform/setRC.tcl
}

# The modes hold scan_en and test_mode by case analysis, and repair sees a
# net under case analysis as constant: it left the scan enable tree with
# all its loads, which sign-off then found up to 0.50 ns slow at SS. The
# layout therefore times both as ordinary inputs, so that repair buffers
# their trees and the shift paths get hold repair as well. They change only
# between shift and capture, so their trees get the whole period rather
# than the port budget, which would leave 0.38 ns for 3,000 scan enables.
proc free_test_ports {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay {*}[at_mean_arrival clk] -max 0 $test_ports
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
set repair_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {name} {
    global part_dir
    write_db  $part_dir/$name.odb
    write_def $part_dir/$name.def
}
