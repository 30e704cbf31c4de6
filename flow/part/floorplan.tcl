# ============================================================================
# floorplan.tcl : partition outline, SRAMs, pins, taps and grid
# ============================================================================

source flow/part/setup.tcl

set stage floorplan
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

read_physical_views
read_timing_views
read_verilog $::env(PART_NETLIST)
link_design epn_part
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width is 0.024 um above a multiple of the 0.048 um M5 pitch, so a pin
# on a partition track lands on a top track in the mirrored copies too. The
# height is a multiple of both 0.54 um (two rows) and 0.048 um, so SRAMs
# flush with the north edge keep their M4 pins on track. The core edges lie
# on the 0.054 um site grid.
set die_width     214.152
set die_height    125.280
set core_left       0.054
set core_bottom     1.080
set core_right    214.110
set core_top      125.280

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------
# From west to east: the weight pair, the latent pair and the 2 x 2 CDF
# block, all flush with the north edge. The weight channel is 20.752 um,
# since at 16 um the router left markers at its mouth, and the stacked CDF
# macros stand 2.16 um apart, so that the north macro's lowest pin
# (rd_out[0], 0.05 um above its edge) can be reached. Each pair turns its pin edges towards
# its own channel, so the west macro of a pair is mirrored (MY). Every pin
# net of a pair leaves through the south mouth of its channel, because the
# SRAMs block M1 to M4: 22 um carries the latent pair's 534 nets and 33.9 um
# the CDF block's 1,326, so the gaps between the groups are kept small.
set sram_halo        1.0
set weight_channel  20.752
set mac_gap          2.0
set latent_channel  22.0
set lookup_gap       2.0
set cdf_gap          2.160

set narrow_master   fakeram_256x128
set wide_master     fakeram7_64x256

proc sram_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set weight_srams [sram_instances $narrow_master *weight*]
set latent_srams [sram_instances $narrow_master *latent*]
set cdf_srams    [sram_instances $wide_master   *]
if {[llength $weight_srams] != 2 || [llength $latent_srams] != 2 || [llength $cdf_srams] != 4} {
    error "floorplan: expected 2 weight, 2 latent and 4 CDF SRAMs, found\
           [llength $weight_srams], [llength $latent_srams] and [llength $cdf_srams]"
}

set db            [ord::get_db]
set narrow_width  [expr {[[$db findMaster $narrow_master] getWidth]  / double($dbu)}]
set narrow_height [expr {[[$db findMaster $narrow_master] getHeight] / double($dbu)}]
set wide_width    [expr {[[$db findMaster $wide_master] getWidth]    / double($dbu)}]
set wide_height   [expr {[[$db findMaster $wide_master] getHeight]   / double($dbu)}]

set narrow_y [expr {$core_top - $narrow_height}]
set x        $core_left

place_macro -macro_name [lindex $weight_srams 0] -location [list $x $narrow_y] -orientation MY -exact
set x [expr {$x + $narrow_width + $weight_channel}]
place_macro -macro_name [lindex $weight_srams 1] -location [list $x $narrow_y] -orientation R0 -exact
set x [expr {$x + $narrow_width + $mac_gap}]

place_macro -macro_name [lindex $latent_srams 0] -location [list $x $narrow_y] -orientation MY -exact
set x [expr {$x + $narrow_width + $latent_channel}]
place_macro -macro_name [lindex $latent_srams 1] -location [list $x $narrow_y] -orientation R0 -exact
set x [expr {$x + $narrow_width + $lookup_gap}]

# CDF macros 0 and 1 form the west column, 2 and 3 the east column, with
# the even macro of each column at the south.
set east_x    [expr {$core_right - $wide_width}]
set column_x  [list $x $x $east_x $east_x]
set column_y  [list [expr {$core_top - 2 * $wide_height - $cdf_gap}] [expr {$core_top - $wide_height}]]
set column_y  [concat $column_y $column_y]
set column_or {MY MY R0 R0}
foreach name $cdf_srams cx $column_x cy $column_y orient $column_or {
    place_macro -macro_name $name -location [list $cx $cy] -orientation $orient -exact
}
set cdf_channel [expr {$east_x - $x - $wide_width}]
puts [format "floorplan: CDF channel %.3f um" $cdf_channel]

# The keep-out around each SRAM is a placement blockage, so the placer too
# leaves it free, not only the rows that tapcell cuts.
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {max(0.0, ([$box xMin] - $halo) / double($dbu))}] \
        [expr {max(0.0, ([$box yMin] - $halo) / double($dbu))}] \
        [expr {min($die_width,  ([$box xMax] + $halo) / double($dbu))}] \
        [expr {min($die_height, ([$box yMax] + $halo) / double($dbu))}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin sits on the south (spine) edge on M5, every second track,
# starting at the inner (east) end in this order of groups. Inside a group
# the ports follow in dictionary order of name and bit.
set pin_groups {clk rst_n slot_* res_* gout_* gin_* reg_* hyp_* lat_* scan_en test_mode scan_in* scan_out*}
set pin_first_x 213.132
set pin_pitch   0.096
set pin_size    {0.024 0.288}

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set ordered {}
foreach pattern $pin_groups {
    set group {}
    foreach name $ports { if {[string match $pattern $name]} { lappend group $name } }
    set ordered [concat $ordered [lsort -dictionary $group]]
}
if {[llength $ordered] != [llength $ports] || [llength [lsort -unique $ordered]] != [llength $ports]} {
    error "floorplan: pin groups place [llength $ordered] of [llength $ports] signal ports"
}

set pin_x $pin_first_x
foreach name $ordered {
    place_pin -pin_name $name -layer M5 -location [list $pin_x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size
    set pin_x [expr {$pin_x - $pin_pitch}]
}
puts [format "floorplan: %d pins from x = %.3f to %.3f um" [llength $ordered] $pin_first_x [expr {$pin_x + $pin_pitch}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------
source flow/part/scan_swap.tcl
source flow/part/pdn.tcl

save_stage 1_floorplan
