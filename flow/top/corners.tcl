# ============================================================================
# corners.tcl : slow and fast corners of the top for repair
# ============================================================================

# The partition views behind its clock tree carry its insertion, and each
# corner's view has its own library name, so both can be read in one session.
set tree_views_dir $::env(TREE_VIEWS_DIR)

define_corners SS FF

foreach corner {SS FF} {
    foreach vt $vt_flavors {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $tree_views_dir/epn_part_$corner.lib
}
