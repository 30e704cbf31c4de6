# ============================================================================
# layout_image.tcl : picture of a partition DEF
# ============================================================================
# Run headless: QT_QPA_PLATFORM=offscreen openroad -gui -exit with the
# variables DEF and IMAGE set in the environment, and ROUTED=1 for a routed
# DEF.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)

# Cells, SRAMs and pins only: the M5 grid would hide the placement.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# A routed DEF shows its signal and clock wires as well, without the grid.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 900 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE)
