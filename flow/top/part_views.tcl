# ============================================================================
# part_views.tcl : partition abstract and timing view for one corner
# ============================================================================

source flow/top/setup.tcl

set corner  $::env(CORNER)
set part_db $::env(PART_DB)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Partition database
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
read_cell_timing $corner
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $part_db

# The model would count the clock port's driving cell into every arc, and
# the top derates each copy as a whole, so the partition constraints are read
# without set_driving_cell and without the derates of the standard cells.
set source_sdc [open constraints/epn_part.sdc r]
set view_sdc   [open $views_dir/epn_part_$corner.sdc w]
foreach line [split [read $source_sdc] \n] {
    set driver [regexp {^\s*set_driving_cell} $line]
    set derate [expr {[regexp {^\s*set_timing_derate} $line] && ![string match *fakeram* $line]}]
    if {!$driver && !$derate} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

# Behind the partition's clock tree the model carries its insertion delay.
set tree_built [expr {[info exists ::env(PART_TREE_BUILT)] && $::env(PART_TREE_BUILT)}]
set ::clock_tree_built $tree_built
set ::SIGNOFF_MODE     func
read_sdc $views_dir/epn_part_$corner.sdc
source $platform/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }

# A routed database brings its extracted wires, an earlier one the
# placement estimate.
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
    read_spef $::env(PART_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name epn_part_$corner -cell_name epn_part $views_dir/epn_part_$corner.lib

# The partition owns M1 to M5 over its whole outline, so the abstract blocks
# every layer that it uses there, and the top reaches the pins from the
# spine side. An abstract drawn from the partition's own shapes left gaps
# that the top's router and grid took, which shorted in the merged layout.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/epn_part.lef
}

puts "part_views: $corner view of $part_db, clock tree [expr {$tree_built ? "built" : "ideal"}]"
