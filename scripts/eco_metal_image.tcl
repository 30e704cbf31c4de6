# ============================================================================
# eco_metal_image.tcl : picture of the metal-only patch
# ============================================================================
# Run headless: QT_QPA_PLATFORM=offscreen openroad -gui -exit with DEF,
# PATCH and IMAGE set in the environment.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)
source $::env(PATCH)

# Cells and the new nets only, so that the patch stands out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true

select -type Net -name eco_mean_* -highlight 0
foreach entry $eco_metal_gates {
    select -type Inst -name [lindex $entry 0] -highlight 1
}
foreach entry $eco_metal_cuts {
    select -type Inst -name [lindex $entry 0] -highlight 2
}
gui::clear_selections

# The box around the spares, the cut cells and the requantizer's outputs
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names {}
foreach entry [concat $eco_metal_gates $eco_metal_cuts] { lappend names [lindex $entry 0] }
foreach inst [$block getInsts] {
    if {[string match *u_requant.out_value* [$inst getName]]} { lappend names [$inst getName] }
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {5.0 * $dbu}]
save_image -width 500 -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
    [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] $::env(IMAGE)
