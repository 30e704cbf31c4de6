# ============================================================================
# plain_sdc_read.tcl : hand-off SDC read in OpenSTA, one corner
# ============================================================================

package require json

set level    $::env(READ_LEVEL)
set mode     $::env(READ_MODE)
set corner   $::env(READ_CORNER)
set netlist  $::env(READ_NETLIST)
set spef     $::env(READ_SPEF)
set sdc_file $::env(READ_SDC)
set record   $::env(READ_RECORD)
set part_lib [expr {[info exists ::env(READ_PART_LIB)] ? $::env(READ_PART_LIB) : ""}]
set report   [expr {[info exists ::env(READ_SIGNOFF)] ? $::env(READ_SIGNOFF) : ""}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc stop {text} {
    puts "plain_sdc_read: FAIL $text"
    exit 1
}

proc need {kind file} {
    if {![file isfile $file] || [file size $file] == 0} { stop "missing input: $kind $file" }
}

need netlist $netlist
need parasitics $spef
need "plain SDC" $sdc_file
need "generation record" $record
if {$level eq "epn_top"} { need "partition Liberty" $part_lib }

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------
# The kit's cells carry timing groups from output ports, which the timer
# warns about once a group. They say nothing of the constraints.
suppress_msg 1212
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
if {$level eq "epn_top"} {
    read_liberty $part_lib
} else {
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
}
read_verilog $netlist
if {[catch {link_design $level} message]} { stop "could not link $level ($message)" }

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------
# Nothing may be printed while the file is read: an unknown command stops
# the read, and every warning or error counts against it.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } message]
set said [sta::redirect_string_end]
if {$failed} { stop "$sdc_file does not read: $message" }
set said [string trim $said]
if {$said ne ""} {
    foreach line [lrange [split $said \n] 0 9] { puts "plain_sdc_read:   $line" }
    stop "$sdc_file printed [llength [split $said \n]] lines while read"
}
set file [open $sdc_file r]
set text [read $file]
close $file
foreach command {source at_mean_arrival mean_clock_arrival port_budget proc} {
    if {[regexp -line "^\\s*$command\\M" $text]} { stop "$sdc_file still calls $command" }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} { stop "$sdc_file creates no clock" }
puts "plain_sdc_read: $sdc_file read with no message, clocks $clocks"

read_spef $spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc port_slack {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}
set plain [dict create \
    setup        [worst_slack -max] \
    hold         [worst_slack -min] \
    input_setup  [port_slack max -from [all_inputs]] \
    input_hold   [port_slack min -from [all_inputs]] \
    output_setup [port_slack max -to [all_outputs]] \
    output_hold  [port_slack min -to [all_outputs]]]

set helper {}
set input [open $record r]
foreach line [split [read $input] \n] {
    lassign [split $line \t] row_level row_mode row_corner figure value
    if {[regsub {^helper_} $figure {} figure]} { dict set helper $figure $value }
}
close $input

set signoff {}
if {$report ne ""} {
    need "sign-off report" $report
    set input [open $report r]
    set figures [dict get [json::json2dict [read $input]] figures]
    close $input
    foreach {figure key} [list setup setup_slack_${mode}_${corner}_ns hold hold_slack_${mode}_${corner}_ns] {
        if {![dict exists $figures $key]} { stop "sign-off report $report has no $key" }
        dict set signoff $figure [expr {[dict get $figures $key] * 1000.0}]
    }
}

if {[info exists ::env(READ_REPORT)] && $::env(READ_REPORT) ne ""} {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(READ_REPORT)
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(READ_REPORT)
}

proc shown {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
puts [format "plain_sdc_read: %-13s %9s %9s %9s" slack plain helper sign-off]
dict for {figure value} $plain {
    set with_helper [expr {[dict exists $helper $figure] ? [dict get $helper $figure] : ""}]
    set judged      [expr {[dict exists $signoff $figure] ? [dict get $signoff $figure] : ""}]
    puts [format "plain_sdc_read: %-13s %9s %9s %9s ps" $figure [shown $value] [shown $with_helper] [shown $judged]]
}
puts "plain_sdc_read: done $level $mode $corner"
