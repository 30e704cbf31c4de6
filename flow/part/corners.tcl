# ============================================================================
# corners.tcl : slow and fast timing corners for repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------
# The SRAMs have one view only, which serves both corners while the SDC
# derates their delays by 10% each way. The timer refuses a library name
# read twice, so the fast corner reads a run-time copy under its own name.
set view_dir $part_dir/sram_views
file mkdir $view_dir
foreach sram {fakeram_256x128 fakeram7_64x256} {
    set source [open $lib_dir/$sram.lib]
    set text   [read $source]
    close $source
    if {![regsub "library\\($sram\\)" $text "library(${sram}_FF)" text]} {
        error "corners: no library header in $sram.lib"
    }
    set copy [open $view_dir/${sram}_FF.lib w]
    puts -nonewline $copy $text
    close $copy
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------
define_corners SS FF

foreach corner {SS FF} {
    foreach vt $vt_flavors {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
}
read_liberty -corner SS $lib_dir/fakeram_256x128.lib
read_liberty -corner SS $lib_dir/fakeram7_64x256.lib
read_liberty -corner FF $view_dir/fakeram_256x128_FF.lib
read_liberty -corner FF $view_dir/fakeram7_64x256_FF.lib
