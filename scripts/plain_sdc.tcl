# ============================================================================
# plain_sdc.tcl : hand-off SDC of one level, mode and corner
# ============================================================================

set stage plain_sdc
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set level    $::env(PLAIN_LEVEL)
set mode     $::env(PLAIN_MODE)
set corner   $::env(PLAIN_CORNER)
set def_file $::env(PLAIN_DEF)
set spef     $::env(PLAIN_SPEF)
set views    [expr {[info exists ::env(PLAIN_VIEWS)] ? $::env(PLAIN_VIEWS) : ""}]
set out_sdc  $::env(PLAIN_OUT)
set budgets  [expr {[info exists ::env(PLAIN_BUDGETS)] ? $::env(PLAIN_BUDGETS) : ""}]
set record   $::env(PLAIN_RECORD)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef
set sdc_file [expr {[info exists ::env(PLAIN_SDC)] ? $::env(PLAIN_SDC) : "constraints/$level.sdc"}]

proc stop {text} {
    puts "plain_sdc: FAIL $text"
    exit 1
}

proc need {kind file} {
    if {![file isfile $file] || [file size $file] == 0} { stop "missing input: $kind $file" }
}

if {$level ni {epn_part epn_top}} { stop "level must be epn_part or epn_top, not '$level'" }
if {$mode ni {func shift}}        { stop "mode must be func or shift, not '$mode'" }
if {$corner ni {SS TT FF}}        { stop "corner must be SS, TT or FF, not '$corner'" }
need constraints $sdc_file
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} { need "grade constraints" $::env(GRADE_SDC) }
need layout $def_file
need parasitics $spef
if {$level eq "epn_top"} {
    need "partition Liberty" $views/epn_part_$corner.lib
    need "partition abstract" $views/epn_part.lef
}

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The top holds the SRAMs only inside the partition's own views.
if {$level eq "epn_top"} {
    read_liberty $views/epn_part_$corner.lib
    set macro_lefs [list $views/epn_part.lef]
} else {
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
    set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef]
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as the sign-off command reads them
# ----------------------------------------------------------------------------
# Behind the tree the helper gives each port budget a reference pin, the
# register whose clock arrival lies nearest the mean.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     $mode

# The grade's clock period and port delays, read before the constraints.
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    source $::env(GRADE_SDC)
}
if {[catch {read_sdc $sdc_file} message]} { stop "unreadable constraints $sdc_file ($message)" }

# The SDC's set_load leaves the port nets timed wrongly until the
# parasitics are read again.
read_spef $spef

set means {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
}

# Slack with the helper's reference pins, against which the plain form is read.
proc port_slack {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}
set reference [dict create \
    setup        [worst_slack -max] \
    hold         [worst_slack -min] \
    input_setup  [port_slack max -from [all_inputs]] \
    input_hold   [port_slack min -from [all_inputs]] \
    output_setup [port_slack max -to [all_outputs]] \
    output_hold  [port_slack min -to [all_outputs]]]

set raw_file [file rootname $out_sdc].raw.sdc
write_sdc -no_timestamp -digits 6 $raw_file

# ----------------------------------------------------------------------------
# Plain form
# ----------------------------------------------------------------------------
# Each reference pin becomes the clock's mean arrival at this corner, added
# to an input delay and taken from an output delay, so that every port keeps
# its budget from the mean arrival.
set buses {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr buses $bus }
}

# Bus bits that share one command are written as bus[*] when every bit is there.
proc port_list {names} {
    global buses
    set bits {}
    set single {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr bits $bus } else { lappend single $name }
    }
    set words [lsort -dictionary $single]
    foreach bus [lsort -dictionary [dict keys $bits]] {
        if {[dict get $bits $bus] == [dict get $buses $bus]} {
            lappend words "$bus\[*\]"
        } else {
            set members [lmap name $names { expr {[string match "$bus\\\[*" $name] ? $name : [continue]} }]
            lappend words {*}[lsort -dictionary $members]
        }
    }
    return $words
}

proc wrap_ports {head words} {
    set lines {}
    set line "$head \[get_ports \{"
    set first 1
    foreach word $words {
        if {!$first && [string length "$line $word"] > 100} {
            lappend lines "$line \\"
            set line "    $word"
        } else {
            set line [expr {$first ? "$line$word" : "$line $word"}]
        }
        set first 0
    }
    lappend lines "$line\}\]"
    return [join $lines \n]
}

set port_pattern {^(set_input_delay|set_output_delay|set_load|set_driving_cell)\s+(.*?)\s*\[get_ports \{([^\}]*)\}\]$}
set groups    {}
set budget_of {}
set kept      {}
set input     [open $raw_file r]
foreach line [split [read $input] \n] {
    if {[regexp {^(#|current_design)} $line] || [string trim $line] eq ""} continue
    if {![regexp $port_pattern $line -> command options port]} {
        lappend kept [list line $line]
        continue
    }
    if {$command in {set_input_delay set_output_delay}} {
        set clock ""
        regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
        if {![regexp {^(-?[0-9.]+)\s+(.*)$} $options -> delay rest]} { stop "cannot read '$line'" }
        set referenced [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest]
        dict lappend budget_of [list $command "[format %.1f $delay] $rest"] $port
        if {$referenced} {
            if {![dict exists $means $clock]} { stop "no mean arrival of '$clock' for '$line'" }
            set mean [dict get $means $clock]
            set delay [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
        }
        set options "[format %.3f $delay] $rest"
    }
    dict lappend groups [list $command $options] $port
    lappend kept [list ports [list $command $options]]
}
close $input
file delete $raw_file

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set sdc_name [expr {[info exists ::env(PLAIN_SDC_NAME)] ? $::env(PLAIN_SDC_NAME) : $sdc_file}]
set means_text [join [lmap {clock mean} $means { format "%s %.1f ps" $clock $mean }] ", "]
set output [open $out_sdc w]
puts $output "# Generated by scripts/plain_sdc.tcl from $sdc_name; do not edit."
puts $output "# $level, $mode mode, $corner corner. Units are ps and fF."
puts $output "# Port delays count from the clock edge and include the mean clock"
puts $output "# arrival at the registers of this level at $corner: $means_text."
puts $output "current_design $level"
set written {}
foreach entry $kept {
    lassign $entry kind key
    if {$kind eq "line"} {
        puts $output $key
        continue
    }
    if {[dict exists $written $key]} continue
    dict set written $key 1
    puts $output [wrap_ports [join $key] [port_list [dict get $groups $key]]]
}
close $output

if {$budgets ne ""} {
    set output [open $budgets w]
    puts $output "# Generated by scripts/plain_sdc.tcl from $sdc_name; do not edit."
    puts $output "# Port budgets of $level in $mode mode, in ps. Each delay counts from the"
    puts $output "# mean arrival of its clock at the registers of $level, which the"
    puts $output "# plain SDC of each corner adds."
    dict for {key ports} $budget_of {
        puts $output [wrap_ports [join $key] [port_list $ports]]
    }
    close $output
}

# One line a figure: level, mode, corner, figure and value in ps.
set output [open $record w]
dict for {clock mean} $means {
    puts $output [format "%s\t%s\t%s\tarrival_%s\t%.3f" $level $mode $corner $clock $mean]
}
dict for {figure value} $reference {
    if {$value ne ""} { puts $output [format "%s\t%s\t%s\thelper_%s\t%.3f" $level $mode $corner $figure $value] }
}
close $output

puts "plain_sdc: $level $mode $corner written to $out_sdc, mean arrival $means_text"
