# ============================================================================
# check_top_floorplan.tcl : outline and partition copies of the top
# ============================================================================
# Run in OpenROAD: openroad -exit scripts/check_top_floorplan.tcl, with DEF
# and PART_LEF set in the environment. Every failure is listed, and the run
# then exits 1.

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "check_top_floorplan: FAIL $text"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_ratio          1.5
set aspect_tolerance_um   0.054
set max_channel_um       12.0
set pin_layer            M5
set track_pitch           0.048
set pin_track_offset      0.012
set part_master          epn_part
set part_copies          {u_part0 u_part1 u_part2 u_part3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)] || [file size $::env(DEF)] == 0} {
    puts "check_top_floorplan: FAIL no top DEF (set DEF to the file)"
    exit 1
}
if {![info exists ::env(PART_LEF)] || ![file isfile $::env(PART_LEF)] || [file size $::env(PART_LEF)] == 0} {
    puts "check_top_floorplan: FAIL no partition abstract (set PART_LEF to the file)"
    exit 1
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_LEF)
if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
    puts "check_top_floorplan: FAIL $::env(DEF) cannot be read: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set die [$block getDieArea]
if {[$die dx] == 0 || [llength [$block getRows]] == 0} {
    fail "the DEF holds no die or rows"
    exit 1
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [$die dx]
set height [$die dy]
set excess [expr {$width - $aspect_ratio * $height}]
puts [format "check_top_floorplan: die %.3f x %.3f um, ratio %.4f, W - %g H = %.3f um" \
    [um $width] [um $height] [expr {double($width) / $height}] $aspect_ratio [um $excess]]
if {abs($excess) > round($aspect_tolerance_um * $dbu)} {
    fail [format "die %.3f x %.3f um is %.3f um off a %g ratio, more than %.3f um" \
        [um $width] [um $height] [um [expr {abs($excess)}]] $aspect_ratio $aspect_tolerance_um]
}

# ----------------------------------------------------------------------------
# Partition copies
# ----------------------------------------------------------------------------
set row     [lindex [$block getRows] 0]
set site_w  [[$row getSite] getWidth]
set site_h  [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y

set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} { lappend copies $inst }
}
set names [lsort [lmap inst $copies { $inst getName }]]
if {$names ne [lsort $part_copies]} {
    fail "the $part_master copies are {$names}, not {$part_copies}"
}

foreach inst $copies {
    set box [$inst getBBox]
    puts [format "check_top_floorplan: %s %s at (%.3f, %.3f) um" \
        [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
    if {([$box xMin] - $row_x) % $site_w != 0 || ([$box yMin] - $row_y) % $site_h != 0} {
        fail [format "%s at (%.3f, %.3f) um is off the %.3f x %.3f um placement grid" [$inst getName] \
            [um [$box xMin]] [um [$box yMin]] [um $site_w] [um $site_h]]
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "[$inst getName] lies outside the die"
    }
}

# West and east copies share a row. The channel between them is measured
# from the west copy's east edge to the east copy's west edge.
set rows {}
foreach inst $copies {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
dict for {y members} $rows {
    if {[llength $members] != 2} {
        fail [format "%d copies stand at y = %.3f um, not a west and an east one" [llength $members] [um $y]]
        continue
    }
    lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $members] west east
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    puts [format "check_top_floorplan: channel %s to %s %.3f um" [$west getName] [$east getName] [um $channel]]
    if {$channel < 0} {
        fail "[$west getName] and [$east getName] overlap"
    } elseif {$channel > round($max_channel_um * $dbu)} {
        fail [format "channel %s to %s is %.3f um, over %.3f um" [$west getName] [$east getName] [um $channel] $max_channel_um]
    }
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
set track_dbu  [expr {round($track_pitch * $dbu)}]
set offset_dbu [expr {round($pin_track_offset * $dbu)}]
set checked 0
foreach inst $copies {
    set off_track 0
    set pins 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr pins
        set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
            lmap shape [$mpin getGeometry] { [$shape getTechLayer] getName }
        }]]]
        if {$layers ne $pin_layer} {
            fail "[$inst getName]/[$mterm getName] is on $layers, not $pin_layer"
            continue
        }
        set box [$iterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($x - $offset_dbu) % $track_dbu != 0} {
            incr off_track
            if {$off_track <= 3} {
                fail [format "%s/%s is off the %s tracks at x = %.3f um" [$inst getName] [$mterm getName] $pin_layer [um $x]]
            }
        }
    }
    if {$off_track > 3} { fail "[$inst getName] has [expr {$off_track - 3}] more pins off the $pin_layer tracks" }
    if {$pins == 0} { fail "[$inst getName] has no signal pins" }
    incr checked $pins
}
puts "check_top_floorplan: $checked signal pins of [llength $copies] copies checked against the $pin_layer tracks"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "check_top_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_top_floorplan: PASS"
