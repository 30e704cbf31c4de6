# ============================================================================
# scan_swap.tcl : plain flops replaced by SDFH scan flops
# ============================================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        # SDFH has two more pins than DFFHQN, which swapMaster refuses, so the
        # flop is made again under its own name and joined to the same nets.
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        # Every register of the partition must be a rising-edge DFFHQN, since
        # no other flop or latch of the kit has a scan twin with the same pins.
        error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
}
puts "scan_swap: $swapped flops now SDFH, SE on [$scan_enable getName]"
