# Static IR drop of one level at the peak or shift load

set level $::env(LEVEL)
set layout $::env(DEF)
set spef $::env(SPEF)
set load $::env(LOAD)
set out $::env(OUT)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }
set supply 1.2
set load_factor 1.25
set limit_pct 1.0
set source_pitch 60.0
set partitions {u_part0 u_part1 u_part2 u_part3}

set inputs [concat [list $layout $spef] $block_lefs]
if {$load eq "peak"} { lappend inputs $::env(SAIF) }
if {$level eq "gafftopsail"} { lappend inputs $::env(PART_POWER) }
foreach path $inputs {
    if {![file exists $path]} { error "check_ir: $path is missing" }
}
if {$load ni {peak shift}} { error "check_ir: unknown load $load" }
file mkdir $out

# Read the layout at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters { read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib }
read_def $layout
read_spef $spef
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) [expr {$load eq "peak" ? "func" : "shift"}]
read_sdc constraints/$level.sdc
puts "check_ir: $level at the $load load, from $layout"

# Count pins with and without an activity of their own, from report_activity_annotation
proc annotation_counts {text} {
    set annotated 0
    set missing 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} continue
        if {$source eq "unannotated"} { incr missing $count } else { incr annotated $count }
    }
    return [list $annotated $missing]
}

proc total_power {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "check_ir: no total in report_power" }
    return $watts
}

# Set the activity of the load
# The peak load is the bench's run with two rejections on every candidate. A partition's
# scopes are tried in turn and the busiest one is kept, and its power is written for the top.
# The shift load toggles every flop once in every test clock period.
if {$load eq "peak"} {
    set scopes $::env(SCOPES)
    set busiest ""
    set most -1.0
    set channel [open $out/partition_power.txt w]
    foreach scope $scopes {
        read_saif -scope $scope $::env(SAIF)
        set watts [total_power]
        puts [format "check_ir: %s draws %.3f mW" $scope [expr {1000 * $watts}]]
        puts $channel "[lindex [split $scope /] end] $watts"
        if {$watts > $most} { set most $watts; set busiest $scope }
    }
    close $channel
    if {[llength $scopes] > 1} { read_saif -scope $busiest $::env(SAIF) }
    with_output_to_variable annotation report_activity_annotation
    lassign [annotation_counts $annotation] annotated missing
    if {$annotated + $missing == 0} { error "check_ir: no annotation count for $::env(SAIF)" }
    set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    puts [format "check_ir: %s gives the activity of %.1f%% of the pins" $busiest $share]
    if {$share < 95.0} {
        puts [format "check_ir: FAIL %s gives the activity of %.1f%% of the pins, limit 95%%" $busiest $share]
        exit 1
    }
} else {
    set_power_activity -global -activity 0.0
    set_power_activity -input -activity 0.0
    set outputs {}
    foreach cell [all_registers -cells] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend outputs $pin }
    }
    set_power_activity -pins $outputs -activity 1.0 -duty 0.5
    puts "check_ir: [llength $outputs] flop outputs toggle once a test clock period"
    set channel [open $out/partition_power.txt w]
    puts $channel "all [total_power]"
    close $channel
}
set watts [total_power]
puts [format "FIGURE power_%s_%s_mw %.3f" $level $load [expr {1000 * $watts}]]

# Give each partition of the top its own power
if {$level eq "gafftopsail"} {
    set powers {}
    set channel [open $::env(PART_POWER)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} { dict set powers [lindex $line 0] [lindex $line 1] }
    }
    close $channel
    foreach instance $partitions {
        set key [expr {[dict exists $powers $instance] ? $instance : "all"}]
        if {![dict exists $powers $key]} { error "check_ir: no power of $instance in $::env(PART_POWER)" }
        set_pdnsim_inst_power -inst $instance -power [dict get $powers $key]
        puts [format "check_ir: %s takes %.3f mW from the top's grid" $instance [expr {1000 * [dict get $powers $key]}]]
    }
}

# Feed each rail at its pins on the highest supply layer
# Long strap pins of a partition are fed every 60 um, the pitch of the top's TopMetal2
# straps that cross them.
proc write_sources {net volts path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    set top_level 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set routing [[$box getTechLayer] getRoutingLevel]
                if {$routing > $top_level} { set top_level $routing; set boxes {} }
                if {$routing == $top_level} { lappend boxes $box }
            }
        }
    }
    set channel [open $path w]
    set count 0
    foreach box $boxes {
        set x0 [expr {double([$box xMin]) / $units}]
        set y0 [expr {double([$box yMin]) / $units}]
        set x1 [expr {double([$box xMax]) / $units}]
        set y1 [expr {double([$box yMax]) / $units}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set long [expr {max($x1 - $x0, $y1 - $y0)}]
        set steps [expr {max(1, int($long / $::source_pitch))}]
        for {set step 0} {$step < $steps} {incr step} {
            set along [expr {($step + 0.5) / $steps}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set x [expr {$x0 + $along * ($x1 - $x0)}]
                set y [expr {($y0 + $y1) / 2}]
            } else {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {$y0 + $along * ($y1 - $y0)}]
            }
            puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
            incr count
        }
    }
    close $channel
    if {$count == 0} { error "check_ir: $net has no pins to feed it" }
    return $count
}

# Solve each rail
set worst_pct 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [write_sources $net $volts $out/$net.$load.vsrc]
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $out/$net.$load.vsrc \
        -voltage_file $out/$net.$load.voltage.csv]
    puts $text
    if {![regexp -nocase {worst[a-z ]*IR drop[^0-9-]*(-?[0-9.eE+-]+)\s*(m?V)} $text -> drop unit]} {
        error "check_ir: no IR drop for $net in the report"
    }
    if {$unit eq "mV"} { set drop [expr {$drop / 1000.0}] }
    set pct [expr {100.0 * $load_factor * $drop / $supply}]
    puts [format "check_ir: %s %s: %.2f mV from %d sources at 1.0 times the load, %.3f%% of the supply at %.2f times" \
        $level $net [expr {1000 * $drop}] $sources $pct $load_factor]
    puts [format "FIGURE ir_%s_%s_%s_pct %.3f" $level $load $net $pct]
    set worst_pct [expr {max($worst_pct, $pct)}]
}

if {$worst_pct > $limit_pct} {
    puts [format "check_ir: FAIL %s %s: %.3f%% of the supply, limit %.1f%%" $level $load $worst_pct $limit_pct]
    exit 1
}
puts [format "check_ir: PASS %s %s: %.3f%% of the supply, limit %.1f%%" $level $load $worst_pct $limit_pct]
