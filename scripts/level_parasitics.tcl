# ============================================================================
# level_parasitics.tcl : placement wire estimate and netlist of one level
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set db      $::env(LEVEL_DB)
set spef    $::env(LEVEL_SPEF)
set netlist $::env(LEVEL_NETLIST)

if {![file isfile $db]} {
    puts "level_parasitics: FAIL no database $db"
    exit 1
}

# ----------------------------------------------------------------------------
# Slow-corner cell views
# ----------------------------------------------------------------------------
# The wire values of setRC.tcl are taken in the units of the first Liberty
# read. Without it the estimates come out a billion times too large.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

read_db $db

# ----------------------------------------------------------------------------
# Optional edit of the level
# ----------------------------------------------------------------------------
if {[info exists ::env(LEVEL_EDIT)] && $::env(LEVEL_EDIT) ne ""} {
    source $::env(LEVEL_EDIT)
}

# ----------------------------------------------------------------------------
# Wire estimate and netlist
# ----------------------------------------------------------------------------
file mkdir [file dirname $spef] [file dirname $netlist]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $netlist

puts "level_parasitics: [file tail $db] estimated from placement into $spef"
