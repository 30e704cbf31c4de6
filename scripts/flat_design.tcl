# ============================================================================
# flat_design.tcl : both levels linked flat for one corner
# ============================================================================
# Sourced by flat_timing.tcl and clock_skew.tcl, which set $check first.

set stage $check
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner       $::env(FLAT_CORNER)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef    $::env(FLAT_PART_SPEF)
set top_netlist  [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : ""}]
set top_spef     [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set parasitics   $::env(FLAT_PARASITICS)

proc stop {text} {
    global check
    puts "$check: FAIL $text"
    exit 1
}

proc read_input {kind file command} {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing input: $kind $file"
    }
    if {[catch {uplevel 1 $command} message]} {
        stop "unreadable input: $kind $file ($message)"
    }
}

if {$corner ni {SS TT FF}} {
    stop "corner must be SS, TT or FF, not '$corner'"
}
if {$parasitics ni {estimated extracted}} {
    stop "parasitics must be estimated or extracted, not '$parasitics'"
}

# ----------------------------------------------------------------------------
# Cell and SRAM views of the corner
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner while the SDC
# derates their delays by 10% each way.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition module is linked into each of the four copies. Its own
# Liberty view must not be read, or the copies would stay black boxes.
read_input "partition netlist" $part_netlist {read_verilog $part_netlist}
if {$top_netlist ne ""} {
    read_input "top netlist" $top_netlist {read_verilog $top_netlist}
    set design     epn_top
    set partitions {u_part0 u_part1 u_part2 u_part3}
    set sdc_file   constraints/epn_top.sdc
} else {
    set design     epn_part
    set partitions {}
    set sdc_file   constraints/epn_part.sdc
}

# The grade's clock period and port delays, read before the constraints.
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    source $::env(GRADE_SDC)
}
if {[catch {link_design $design} message]} {
    stop "could not link $design ($message)"
}
foreach instance $partitions {
    if {[llength [get_cells -quiet $instance]] != 1} {
        stop "$design has no partition copy $instance"
    }
}

puts [format "%s: %s linked flat at %s, %d leaf cells" $check $design $corner \
    [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The partition's file is read once for each copy, under the copy's name.
proc read_parasitics {} {
    global part_spef top_spef top_netlist partitions
    if {$top_netlist ne ""} {
        read_input "top parasitics" $top_spef {read_spef $top_spef}
        foreach instance $partitions {
            read_input "partition parasitics" $part_spef {read_spef -path $instance $part_spef}
        }
    } else {
        read_input "partition parasitics" $part_spef {read_spef $part_spef}
    }
}

read_parasitics
if {$parasitics eq "estimated"} {
    puts "$check: parasitics estimated from placement, because no extracted SPEF is given"
} else {
    puts "$check: parasitics extracted, read from [join [concat $part_spef $top_spef] {, }]"
}

# Unused cell outputs, unread inputs and tie cells have no wire in the
# estimate. Only a switching driver whose net has loads counts as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_loaded {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $name]
    if {[string match "Found *" $name]} break
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {[get_property $driver is_port] == 0 && [string match TIE* [get_property [$driver instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    if {[llength $loads]} {
        lappend bare_loaded $name
    }
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    stop "$partial drivers with parasitics in part only, so a SPEF does not match its netlist"
}
if {[llength $bare_loaded]} {
    stop "[llength $bare_loaded] loaded nets without parasitics, such as [lrange $bare_loaded 0 4]"
}
puts "$check: every loaded net has parasitics"

# ----------------------------------------------------------------------------
# Clock tree presence
# ----------------------------------------------------------------------------
# A level has no tree while register or SRAM clock pins still hang on the
# net of its clock port, or while one net carries more clock pins than a
# tree leaf drives. Returns {level net count} for each level that fails.
set leaf_fanout_limit 100

proc clock_sinks {} {
    set sinks [all_registers -clock_pins]
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
        lappend sinks {*}[get_pins -of_objects $sram -filter "name == clk"]
    }
    return $sinks
}

proc missing_trees {ports} {
    global partitions leaf_fanout_limit
    set roots {}
    foreach port $ports {
        lappend roots $port
        foreach instance $partitions {
            lappend roots $instance/$port
        }
    }

    set counts {}
    foreach pin [clock_sinks] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        dict incr counts [get_full_name $net]
    }

    set worst {}
    dict for {net count} $counts {
        set level [expr {[llength $partitions] ? "top" : "epn_part"}]
        if {[regexp {^(u_part[0-9]+)/} $net -> instance]} {
            set level $instance
        }
        if {![dict exists $worst $level] || $count > [lindex [dict get $worst $level] 1]} {
            dict set worst $level [list $net $count]
        }
    }

    set missing {}
    dict for {level found} $worst {
        lassign $found net count
        if {$net in $roots || $count > $leaf_fanout_limit} {
            lappend missing [list $level $net $count]
        }
    }
    return $missing
}
