# ============================================================================
# setup.tcl : kit views, partition views and settings for the top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM

set top_dir    $::env(TOP_DIR)
set views_dir  $::env(VIEWS_DIR)
set top_sdc    constraints/epn_top.sdc
set vt_flavors {R L SL}

# The grade's clock period and port delays, read before the constraints.
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    source $::env(GRADE_SDC)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    global lef_dir views_dir vt_flavors
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $views_dir/epn_part.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The cells' Liberty is in ps and fF and comes first, because the first file
# read sets the units of the SDC.
proc read_cell_timing {corner} {
    global lib_dir vt_flavors
    foreach vt $vt_flavors {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
}

proc read_timing_views {{corner SS}} {
    global views_dir
    read_cell_timing $corner
    read_liberty $views_dir/epn_part_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints and wire estimates
# ----------------------------------------------------------------------------
proc read_constraints {} {
    global platform top_sdc
    set ::SIGNOFF_MODE func
    read_sdc $top_sdc
    free_test_ports
    source $platform/setRC.tcl
}

# The modes hold scan_en and test_mode by case analysis, and repair sees a
# net under case analysis as constant. Routed, the test_mode wire to the
# four partitions reached 0.85 ns of slew at SS, so the layout times both
# as ordinary inputs, and repair buffers their trees. They change only
# between shift and capture, so their trees get the whole period.
proc free_test_ports {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay {*}[at_mean_arrival clk] -max 0 $test_ports
    set_input_delay {*}[at_mean_arrival clk] -min 0 $test_ports

    # With test_mode free, rst_n reaches the clk registers behind its
    # synchronizers through the test bypass, as in the shift mode, so it is
    # timed like the test ports there.
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

    # With test_mode free, hresetn also reaches the clk register behind its
    # synchronizer through the test bypass. Sign-off's functional mode cuts
    # that crossing, and its shift mode times it at the shift period. The
    # clk synchronizer's clears keep their own bound, which is more specific.
    set_false_path -setup -from [get_ports hresetn] -to [get_clocks clk]

    # The test ports are timed against clk, so their trees into the hclk
    # registers would get the crossing's bound of one clk period. They
    # change only between shift and capture, so those trees get the hclk
    # period too.
    set_max_delay [get_property [get_clocks hclk] period] -from $test_ports -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
set repair_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {name} {
    global top_dir
    write_db  $top_dir/$name.odb
    write_def $top_dir/$name.def
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Every unconstrained endpoint must be an input port that drives nothing
# (the AHB inputs that the slave ignores). Any other stops the stage.
proc check_untimed_ends {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set unloaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match -nocase *unconstrained* $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || [get_property $port direction] ne "input" ||
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
            error "unconstrained endpoint $name"
        }
        lappend unloaded $name
    }
    puts "setup: [llength $unloaded] unloaded input ports are the only unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Timing repair may rebuild a gate onto the port's own net and drop the
# port buffer, and sign-off then finds a port that meets logic with no
# buffer. Each input port keeps one buffer, which drives every other load.
# After routing a new buffer would need new wires, so there the proc only
# counts the ports that lack one. Clock ports have their trees, and the
# chains' scan inputs go straight to their first flops.
proc hold_port_buffers {stage {mend 1}} {
    set block  [ord::get_db_block]
    set stray  0
    set index  0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match scan_in* [$bterm getName]]} continue
        set buffer NULL
        set loads  {}
        set clock  0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
            if {$buffer eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                set buffer $inst
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$clock || [llength $loads] == 0} continue
        incr stray
        if {!$mend} continue
        if {$buffer eq "NULL"} {
            $net setDoNotTouch false
            set added [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$bterm getName] \
                -buffer_name held_port_buffer_$index -net_name held_port_net_$index]
            set buffer [$block findInst [get_full_name $added]]
            $net setDoNotTouch true
            incr index
        } else {
            set buffered [[$buffer findITerm Y] getNet]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $buffered
            }
        }
        $buffer setDoNotTouch true
    }
    puts "$stage: $stray input ports with logic ahead of a buffer[expr {$mend ? ", each given one" : ""}]"
    return $stray
}
