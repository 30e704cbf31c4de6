# ============================================================================
# image.tcl : picture of a top-level DEF
# ============================================================================
# Run headless with QT_QPA_PLATFORM=offscreen under openroad -gui, with DEF,
# IMAGE and VIEWS_DIR set in the environment, and ROUTED=1 for a routed DEF.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS_DIR)/epn_part.lef
read_def $::env(DEF)

# Cells, partitions, guides and pins only: the rails and straps would hide
# the spine.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true

# A routed DEF shows its signal and clock wires as well, without the grid.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer {M2 M3 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
}

# Headless, the picture needs an explicit area. Below about 0.25 um a pixel
# the standard cells are not drawn, so the picture is made large and scaled
# down afterwards.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
save_image -width 2000 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE)
