# ============================================================================
# pdn.tcl : top power grid from M1 to M9, with the bump landings
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell and upper grid
# ----------------------------------------------------------------------------
# The rails rise on M3 rather than M5, because M5 in the spine carries the
# wires into the partition pins, which sit on every second M5 track.
#
# M8 and M9 form a fine mesh of 0.48 um straps, 1.2 um apart, that alternate
# VSS and VDD, so that current from a bump spreads sideways on them and
# reaches every M7 strap within a few um, rather than running along the M7
# straps from a bump row up to 20 um away. Straps under 0.5 um wide need only
# 0.04 um of space on M8 and M9, so they cover 80% of each layer. No signal
# uses M8 or M9.
set core_m6_offset 0.513
set core_m6_pitch  5.4

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset $core_m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.48  -spacing 0.12  -pitch 1.2  -offset 0.3 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 0.48  -spacing 0.12  -pitch 1.2  -offset 0.3 -starts_with GROUND

# M6 to M7 and M8 to M9 get a wider cut pitch, because the default via
# arrays there break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------
# The partitions' supply pins are their M5 straps. The core grid's M6 straps
# pass over every copy and land on them.
#
# Over the partitions the M6 straps stand at half the core pitch, on the core
# grid's positions and halfway between, so that a partition's M5 straps meet
# an M6 strap of their rail every 2.7 um. Most of a partition's current is
# drawn by its SRAMs, whose supply bars only three or four M5 straps of each
# rail cross. Outside the partitions M6 keeps the core pitch, since the
# spine's horizontal wires need its tracks. Over a macro, pdngen draws the
# macro grid's straps in place of the core grid's. The north copies (R0, MY)
# and the south copies (MX, R180) have different origins in y, so each pair
# has its own macro grid, whose offset counts from the copy's lower edge. The
# check after pdngen stops the stage unless both phases are drawn over every
# copy.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_m6_phase [expr {round(([[$block getCoreArea] yMin] / double($units) + $core_m6_offset) * $units) \
                         % round($core_m6_pitch * $units)}]
foreach {row orients} {north {R0 MY} south {MX R180}} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "epn_part" && [$inst getOrient] in $orients} {
            lappend copies $inst
        }
    }
    set y0 [[[lindex $copies 0] getBBox] yMin]
    foreach inst $copies {
        if {[[$inst getBBox] yMin] != $y0} { error "pdn: the $row partition copies do not share a lower edge" }
    }
    set pitch  [expr {round($core_m6_pitch * $units / 2)}]
    set offset [expr {((($core_m6_phase - $y0) % $pitch) + $pitch) % $pitch / double($units)}]
    define_pdn_grid -name partition_$row -macro -cells {epn_part} -orient $orients -voltage_domains CORE -halo 1.08
    add_pdn_stripe -grid partition_$row -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$core_m6_pitch / 2}] -offset $offset
    add_pdn_connect -grid partition_$row -layers {M5 M6}
    add_pdn_connect -grid partition_$row -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Over every partition copy, the M6 straps of each rail must lie on the core
# grid's phase and halfway between, and nowhere else.
set half_pitch [expr {round($core_m6_pitch * $units / 2)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epn_part"} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set phases {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
                if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
                dict incr phases [expr {[$shape yMin] % round($core_m6_pitch * $units)}]
            }
        }
        lassign [lsort -integer [dict keys $phases]] low high
        if {[dict size $phases] != 2 || $high - $low != $half_pitch} {
            error "pdn: $name M6 straps over [$inst getName] at phases $phases, in place of two half a pitch apart"
        }
        puts "pdn: [$inst getName] $name M6 straps, count by phase in nm: $phases"
    }
}

# ----------------------------------------------------------------------------
# Bump landings
# ----------------------------------------------------------------------------
# The SoC's bumps stand 40 um apart for each rail, VSS at 10 um and VDD at
# 30 um from the core origin in x and y (Coppermine-EPN Specification,
# section 8.5). A bump covers a 16 um square, so every M9 strap under it must
# be on its own rail: straps of the other rail are cut 1 um clear of the
# square, and their tracks inside it are redrawn on the bump's rail, with M8
# vias to the bump rail's M8 straps. The M9 straps that lie wholly inside the
# square, clipped to it, are the top's supply pins, from which the static
# drop is computed.
set bump_pitch  40.0
set bump_size   16.0
set bump_clear  1.0
set bump_origin {VSS {10.0 10.0} VDD {30.0 30.0}}

proc overlaps {low high from to} {
    expr {$low < $to && $high > $from}
}

proc landed {entries y0 y1} {
    foreach entry $entries {
        if {[lindex $entry 0] > $y0 && [lindex $entry 0] < $y1} {
            return 1
        }
    }
    return 0
}

proc draw_bump_landings {pitch size clear origin} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set m8    [$tech findLayer M8]
    set m9    [$tech findLayer M9]
    set core  [$block getCoreArea]

    # strap and via tables
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set swire($name) [lindex [$net getSWires] 0]
        set straps($name) {}
        set rows($name) {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                        lassign [$shape getViaXY] x y
                        lappend via_at($name,$x) [list $y $shape]
                        set landing_via($name) $via
                    }
                } elseif {[$shape getTechLayer] eq $m9} {
                    lappend straps($name) $shape
                } elseif {[$shape getTechLayer] eq $m8} {
                    lappend rows($name) $shape
                }
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
        }
        set term($name) [lindex [$net getBTerms] 0]
        if {$term($name) eq ""} {
            set term($name) [odb::dbBTerm_create $net $name]
        }
        $term($name) setIoType INOUT
        $term($name) setSigType [$net getSigType]
        $term($name) setSpecial
    }

    set half  [expr {round($size * $units / 2)}]
    set gap   [expr {round($clear * $units)}]
    set step  [expr {round($pitch * $units)}]
    set count 0
    dict for {name offset} $origin {
        set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
        lassign $offset dx dy
        for {set yc [expr {[$core yMin] + round($dy * $units)}]} {$yc <= [$core yMax]} {incr yc $step} {
            for {set xc [expr {[$core xMin] + round($dx * $units)}]} {$xc <= [$core xMax]} {incr xc $step} {
                set x0 [expr {$xc - $half}]
                set x1 [expr {$xc + $half}]
                set y0 [expr {$yc - $half}]
                set y1 [expr {$yc + $half}]

                # other rail's straps and their M8 vias: cut clear of the square
                set kept {}
                set tracks {}
                foreach shape $straps($other) {
                    set sx0 [$shape xMin]; set sx1 [$shape xMax]
                    set sy0 [$shape yMin]; set sy1 [$shape yMax]
                    if {![overlaps $sx0 $sx1 [expr {$x0 - $gap}] [expr {$x1 + $gap}]] ||
                        ![overlaps $sy0 $sy1 [expr {$y0 - $gap}] [expr {$y1 + $gap}]]} {
                        lappend kept $shape
                        continue
                    }
                    odb::dbSBox_destroy $shape
                    set track [expr {($sx0 + $sx1) / 2}]
                    set kept_vias {}
                    if {[info exists via_at($other,$track)]} {
                        foreach entry $via_at($other,$track) {
                            lassign $entry vy via
                            if {$vy > $y0 - $gap && $vy < $y1 + $gap} {
                                odb::dbSBox_destroy $via
                            } else {
                                lappend kept_vias $entry
                            }
                        }
                    }
                    set via_at($other,$track) $kept_vias
                    # A remnant between the cut and the strap's end that holds no M8 via would float.
                    foreach {from to} [list $sy0 [expr {$y0 - $gap}] [expr {$y1 + $gap}] $sy1] {
                        if {$to > $from && [landed $kept_vias $from $to]} {
                            lappend kept [odb::dbSBox_create $swire($other) $m9 $sx0 $from $sx1 $to STRIPE 2]
                        }
                    }
                    lappend tracks [list $sx0 [expr {max($sy0, $y0)}] $sx1 [expr {min($sy1, $y1)}]]
                }
                set straps($other) $kept

                # redrawn tracks on the bump's rail, each with its M8 vias
                foreach track $tracks {
                    lassign $track tx0 ty0 tx1 ty1
                    set tx [expr {($tx0 + $tx1) / 2}]
                    set below {}
                    foreach row $rows($name) {
                        if {[$row yMin] >= $ty0 && [$row yMax] <= $ty1 && [$row xMin] <= $tx0 && [$row xMax] >= $tx1} {
                            lappend below [expr {([$row yMin] + [$row yMax]) / 2}]
                        }
                    }
                    if {$below eq ""} {
                        continue
                    }
                    lappend straps($name) [odb::dbSBox_create $swire($name) $m9 $tx0 $ty0 $tx1 $ty1 STRIPE 2]
                    foreach ry $below {
                        lappend via_at($name,$tx) [list $ry [odb::dbSBox_create $swire($name) $landing_via($name) $tx $ry STRIPE]]
                    }
                }

                # pin: the bump rail's straps wholly inside the square
                set pin {}
                foreach shape $straps($name) {
                    if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 &&
                        [overlaps [$shape yMin] [$shape yMax] $y0 $y1]} {
                        if {$pin eq ""} { set pin [odb::dbBPin_create $term($name)] }
                        odb::dbBox_create $pin $m9 [$shape xMin] [expr {max([$shape yMin], $y0)}] \
                            [$shape xMax] [expr {min([$shape yMax], $y1)}]
                    }
                }
                if {$pin eq ""} {
                    error "bumps: no $name M9 strap under the bump at ([expr {double($xc) / $units}], [expr {double($yc) / $units}])"
                }
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    return $count
}

set landings [draw_bump_landings $bump_pitch $bump_size $bump_clear $bump_origin]
puts "pdn: $landings bump landings"
