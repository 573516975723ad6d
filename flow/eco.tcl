# Timing ECO on the routed layout, on parasitics scaled to each corner

# The kit's extraction rules are nominal. Sign-off times the slow corner on the
# extracted capacitance times 1.12 and the fast one times 0.88, which the routing stage's
# own extraction leaves out, so this stage times both corners on scaled parasitics and
# repairs what misses there, on the routed database, before the final stage.
# Func mode repairs slew, setup and hold; a test mode, in a session of its own after it,
# repairs hold, and setup where the level asks, since constraints of two modes read one
# after the other leave clocks and delays of both.
set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
set ::SIGNOFF_MODE $eco_mode
load_stage $eco_from
read_timing
set block [ord::get_db_block]

proc report_slack {when} {
    set text [format "setup slow %.3f, hold fast %.3f, hold slow %.3f" \
        [worst_slack_of slow max] [worst_slack_of fast min] [worst_slack_of slow min]]
    puts "flow: $::design eco $when: $text"
    return $text
}

read_corner_parasitics $eco_stage
set before [report_slack "$eco_mode before"]

# Repair on the scaled parasitics, then route the changed nets again
remove_fillers
set_routing_layers -signal $signal_layers
global_route -start_incremental

# Space the test clocks' edges at the registers
# The test clocks rise 8 ns apart at their ports, and each region's earliest edge at its
# registers must come at least 6 ns after the previous region's latest. The func ECO
# buffers and splits the test clocks' port nets as data, since func mode does not time
# them as clocks, so their latencies move from layout to layout; on the first routed top
# partition 0's clock pin came 1.1 ns after partition 1's. A level that sets
# stagger_edges therefore balances here, in its test-mode ECO after every func repair
# and ahead of the test mode's own: while the closest pair of regions is nearer than
# stagger_target, delay cells go in at the ports of the later one and of as many regions
# after it as gives the widest closest gap. The partitions' own tree delay comes from
# their views. The gaps are read on the extracted wires, and each cell's delay from the
# placement estimate. The new cells are routed and the wires extracted again before the
# repairs, which then pad the scan inputs that the later clocks leave short of hold.
proc clock_span {clock scene} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency \
        -clocks [get_clocks $clock] -scenes $scene -digits 4]
    set rise [string first "rise -> rise" $text]
    if {$rise < 0 || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} [string range $text $rise end] -> early late]} {
        error "flow: no latency of $clock at registers"
    }
    return [list $early $late]
}
proc stagger_spans {} {
    set spans {}
    foreach scene [sta::scenes] {
        foreach {clock edge} $::stagger_edges { dict set spans [$scene name] $clock [clock_span $clock [$scene name]] }
    }
    return $spans
}
proc shifted_spans {spans clock shifts} {
    dict for {scene found} $spans {
        lassign [dict get $found $clock] early late
        set shift [dict get $shifts $scene]
        dict set spans $scene $clock [list [expr {$early + $shift}] [expr {$late + $shift}]]
    }
    return $spans
}
proc closest_gap {spans} {
    set worst {1e9 "" "" ""}
    set clocks [dict keys $::stagger_edges]
    dict for {scene found} $spans {
        for {set index 0} {$index < [llength $clocks]} {incr index} {
            set this [lindex $clocks $index]
            set next [lindex $clocks [expr {($index + 1) % [llength $clocks]}]]
            set edge [dict get $::stagger_edges $this]
            set next_edge [dict get $::stagger_edges $next]
            if {$next_edge <= $edge} { set next_edge [expr {$next_edge + $::stagger_period}] }
            lassign [dict get $found $this] _ late
            lassign [dict get $found $next] next_early _
            set gap [expr {$next_edge + $next_early - $edge - $late}]
            if {$gap < [lindex $worst 0]} { set worst [list $gap $this $next $scene] }
        }
    }
    return $worst
}
if {$eco_mode ne "func" && [info exists stagger_edges]} {
    set spans [stagger_spans]
    set worst [closest_gap $spans]
    puts [format "flow: closest test clock edges %.3f ns apart, %s to %s at %s" {*}$worst]
    estimate_parasitics -placement
    set shifts [dict create {*}[concat {*}[lmap scene [sta::scenes] { list [$scene name] $stagger_step }]]]
    set stagger_cells 0
    set clocks [dict keys $stagger_edges]
    while {[lindex $worst 0] < $stagger_target && $stagger_cells < $max_stagger_cells} {
        # Delay the later region of the closest pair, with as many regions after it as
        # gives the widest closest gap
        set first [lsearch $clocks [lindex $worst 2]]
        set best $worst
        set best_run {}
        set run {}
        for {set count 0} {$count < [llength $clocks] - 1} {incr count} {
            lappend run [lindex $clocks [expr {($first + $count) % [llength $clocks]}]]
            set expected $spans
            foreach clock $run { set expected [shifted_spans $expected $clock $shifts] }
            set expected [closest_gap $expected]
            if {[lindex $expected 0] > [lindex $best 0]} { set best $expected; set best_run $run }
        }
        if {![llength $best_run]} {
            puts [format "flow: no run of delay cells from %s widens the closest gap, so none goes in" [lindex $worst 2]]
            break
        }
        foreach clock $best_run {
            set before [lmap scene [sta::scenes] { lindex [clock_span $clock [$scene name]] 0 }]
            set net [[$block findBTerm $clock] getNet]
            set inst [insert_buffer -buffer_cell $balance_cell -net [$net getName] \
                -buffer_name eco_stagger -net_name eco_stagger]
            [$block findInst [get_name $inst]] setDoNotTouch 1
            incr stagger_cells
            estimate_parasitics -placement
            foreach scene [sta::scenes] early $before {
                dict set shifts [$scene name] [expr {[lindex [clock_span $clock [$scene name]] 0] - $early}]
            }
            set spans [shifted_spans $spans $clock $shifts]
        }
        set worst [closest_gap $spans]
        puts [format "flow: delay cells at %s, closest edges %.3f ns apart, %s to %s at %s" \
            [join $best_run ", "] {*}$worst]
    }
    foreach {clock edge} $stagger_edges { [[$block findBTerm $clock] getNet] setDoNotTouch 1 }
    puts "flow: $stagger_cells delay cells at the test clocks' ports"
    if {$stagger_cells} {
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $build/${eco_stage}_stagger_drc.rpt -verbose 1
        read_corner_parasitics $eco_stage
        global_route -start_incremental
    }
}

# A level may ask for a slew or load margin, for setup repair in its test mode too, and for
# options of its setup repair. Such a level repairs slew again after the timing repairs,
# whose new buffers can load a net past its limit.
set slew_args {}
if {[info exists eco_slew_margin]} { set slew_args [list -slew_margin $eco_slew_margin] }
if {[info exists eco_cap_margin]} { lappend slew_args -cap_margin $eco_cap_margin }
if {![info exists eco_setup_args]} { set eco_setup_args {} }
if {$eco_mode eq "func"} { repair_design {*}$slew_args }

# Give each port back its buffer
# Sign-off wants a buffer or an inverter between every signal port and logic, and a setup
# repair may take a port's buffer out. A port whose net meets any other cell gets a new
# buffer.
set mended 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match clk* [$bterm getName]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE" || [regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]]} continue
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { set bare 1 }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name [$bterm getName]_eco_port_buffer -net_name [$bterm getName]_eco_buffered
    incr mended
    puts "flow: port [$bterm getName] had no buffer, and gets one"
}

if {$eco_mode eq "func"} {
    # A level may close its fit outputs with a margin on their budgets (see its constraints)
    if {[info exists eco_output_margin]} {
        set ::output_margin $eco_output_margin
        read_timing
    }
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_args
    if {[info exists eco_output_margin]} {
        set ::output_margin 0.0
        read_timing
    }
} elseif {[info exists eco_test_setup_margin] && [worst_slack_of slow max] < $eco_test_setup_margin} {
    # Repair a test mode's setup only where it fails, since the repair also resizes cells on
    # paths that met, for area, and func mode, which this session does not time, can lose its
    # setup there
    repair_timing -setup -setup_margin $eco_test_setup_margin {*}$eco_setup_args
}
# A level may repair its fit inputs' hold with a margin on their budgets (see its constraints)
if {$eco_mode eq "func" && [info exists eco_input_hold_margin]} {
    set ::input_hold_margin $eco_input_hold_margin
    read_timing
}
repair_timing -hold -hold_margin $eco_hold_margin
if {$eco_mode eq "func" && [info exists eco_input_hold_margin]} {
    set ::input_hold_margin 0.0
    read_timing
}

# Repair slew on the test controls' nets unheld
# With test_mode and scan_en held by case analysis, the timer gives their long nets less
# slew than sign-off reads (2.25 against 2.85 ns at a clock mux's select on one routed top),
# so the last slew repair and the split below see them free. The constraints are read again
# after the split.
unset_case_analysis [get_ports {test_mode scan_en}]
if {[info exists eco_slew_margin]} { repair_design {*}$slew_args }

# Split the long wires that still come near the slew limit
# repair_design cuts no routed wire for its length alone, and a wire of about 2 mm, such
# as one from the west pins along the channel between the partition rows to the spine,
# comes near the slow corner's slew limit whatever drives it. This comes last, since
# setup repair may move a new buffer back along its wire. Where a level sets
# eco_split_length, func mode's ECO gives the data loads of such a net that lie farther
# than that from its driver and see more than eco_split_slew a buffer of their own,
# placed halfway along, which halves the wire ahead of them.
proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
if {[info exists eco_split_length] && $eco_mode eq "func"} {
    set slew_target $eco_split_slew
    set reach [dbu $eco_split_length]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [pin_location $iterm]; continue }
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        lassign $driver dx dy
        set far {}
        set slow_load 0
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [pin_location $iterm] lx ly
            if {abs($lx - $dx) + abs($ly - $dy) < $reach} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} continue
            set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            # The far end's antenna diodes go behind the new buffer too, or their wire stays
            if {[[$inst getMaster] getType] eq "CORE" && ![get_property $pin is_clock] \
                && [get_property $pin slew_max] >= $slew_target} { set slow_load 1 }
            lappend far $pin
            incr sum_x $lx
            incr sum_y $ly
        }
        if {!$slow_load} continue
        set mx [expr {($dx + $sum_x / [llength $far]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set my [expr {($dy + $sum_y / [llength $far]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell $eco_split_cell -load_pins $far -location [list $mx $my] \
            -buffer_name split -net_name split
        incr split
    }
    puts "flow: $split long nets split halfway for slew (target [format %.3f $slew_target] ns)"
}
read_timing


detailed_placement
check_placement
global_route -end_incremental
repair_antennas $diode_cell
detailed_route -output_drc $build/${eco_stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations violations left by the router after the ECO"
filler_placement $fill_cells
global_connect
check_placement
set antennas [check_antennas -report_file $build/${eco_stage}_antenna.rpt]
puts "flow: $antennas antenna violations after the ECO"
set channel [open $build/7_route_checks.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
read_corner_parasitics $eco_stage
set after [report_slack "$eco_mode after"]
if {$eco_mode ne "func" && [info exists stagger_edges]} {
    puts [format "flow: closest test clock edges after routing %.3f ns apart, %s to %s at %s" {*}[closest_gap [stagger_spans]]]
}
set channel [open $build/$eco_stage.txt w]
puts $channel "before $before"
puts $channel "after $after"
close $channel
save_stage $eco_stage
