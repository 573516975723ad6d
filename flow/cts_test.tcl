# Test-mode clock balance and hold

# The timer gets test mode in a session of its own, since constraints of two modes read
# one after the other leave clocks and delays of both.
set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
lassign $test_balance test_mode test_clock early_root
set ::SIGNOFF_MODE $test_mode
load_stage 6_cts
read_timing
source flow/report.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Split the test clock's registers by the tree that they hang on in func mode
proc tree_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isSequential]} {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

proc sta_pins {names} {
    return [lmap name $names { get_pins [string map {[ \\[ ] \\]} $name] }]
}

# Bring the early tree to the late one's mean arrival
# In test mode clk_scan_top clocks the registers of clk_apb and of clk_fit alike. The
# tree of clk_apb, built for that clock alone, reaches its registers well before the fit
# tree, which waits for the partitions' own latency. Delay cells at the root of the early
# tree close that gap at the slow corner.
set early_names [tree_sinks [$block findInst $early_root]]
set early_pins [sta_pins $early_names]
set late_pins {}
foreach pin [all_registers -clock $test_clock -clock_pins] {
    if {[get_full_name $pin] ni $early_names} { lappend late_pins $pin }
}
set scene [lindex [sta::scenes] 0]
set gap [expr {[mean_latency $late_pins $test_clock $scene] - [mean_latency $early_pins $test_clock $scene]}]
puts [format "flow: %d early and %d late registers on %s, %.3f ns apart" \
    [llength $early_pins] [llength $late_pins] $test_clock $gap]
set step $gap
set delay_cells 0
while {$gap > 0.5 * $step && $delay_cells < $max_balance_cells} {
    set net [[[$block findInst $early_root] findITerm X] getNet]
    set inst [insert_buffer -buffer_cell $balance_cell -net [$net getName] \
        -buffer_name test_balance -net_name test_balance]
    [$block findInst [get_name $inst]] setDoNotTouch 1
    incr delay_cells
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_latency $late_pins $test_clock $scene] - [mean_latency $early_pins $test_clock $scene]}]
    set step [expr {$before - $gap}]
}
puts [format "flow: %d delay cells at the root of the early tree, %.3f ns left" $delay_cells $gap]

# Space the test clocks' edges at the registers
# The test clocks rise 8 ns apart at their ports, and the test plan wants each region's
# earliest edge at its registers at least 6 ns after the previous region's latest. The
# first full pass read the edges of partitions 2 and 3 about 1 ns earlier at their
# registers than those of partitions 0 and 1, which left 5.992 ns from clk_scan_p1 to
# clk_scan_p2 at the slow corner. Delay cells at the ports of the early test clocks, ahead
# of the test clock muxes, where func mode does not pass, move those edges later until
# each partition's clock pin has gained its share of stagger_delay at the slow corner.
proc pin_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flow: no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}
set slow_scene [lindex [sta::scenes] 0]
foreach scene [sta::scenes] { if {[$scene name] eq "slow"} { set slow_scene $scene } }
set stagger_cells 0
dict for {clock delay} $stagger_delay {
    set part [string range $clock end end]
    set pin [get_pins u_part$part/clk]
    set start [pin_arrival $pin $clock $slow_scene]
    set gained 0.0
    set cells 0
    while {$gained < $delay && $cells < $max_balance_cells} {
        set net [[$block findBTerm $clock] getNet]
        set inst [insert_buffer -buffer_cell $balance_cell -net [$net getName] \
            -buffer_name test_stagger -net_name test_stagger]
        [$block findInst [get_name $inst]] setDoNotTouch 1
        incr cells
        estimate_parasitics -placement
        set gained [expr {[pin_arrival $pin $clock $slow_scene] - $start}]
    }
    incr stagger_cells $cells
    puts [format "flow: %d delay cells at %s, its partition's clock pin %.3f ns later at the slow corner" $cells $clock $gained]
}

# Pad the block inputs that miss hold
# A scan input runs from its port straight into a partition, whose clock comes from its
# own test clock port through the root gate and the partition's tree. Func mode bounds
# these inputs without a hold check, so delay cells go in ahead of each pin until hold
# is met at both corners.
set padded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design_block} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set cells 0
        while {[worst_hold $pin] < $hold_margin && $cells < $max_pad_cells} {
            set cell [insert_buffer -buffer_cell $pad_cell -load_pins $pin \
                -buffer_name test_pad -net_name test_pad]
            [$block findInst [get_name $cell]] setDoNotTouch 1
            incr padded
            incr cells
            estimate_parasitics -placement
        }
    }
}
puts "flow: $padded delay cells ahead of block inputs"

# Repair the rest of hold in test mode
# Func mode times none of these ends, so its later repairs must leave the new cells.
set before [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
repair_timing -hold -hold_margin $hold_margin
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { $inst setDoNotTouch 1; incr kept }
}
puts "flow: $kept hold cells for $test_mode mode"
detailed_placement
check_placement

estimate_parasitics -placement
write_report 6_test
save_stage 6_test
