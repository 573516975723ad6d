# Test clock stagger at the registers

source scripts/check_flat_load.tcl
set limit 6.0
set tester_period 40.0
set edges {clk_scan_top 0.0 clk_scan_p0 8.0 clk_scan_p1 16.0 clk_scan_p2 24.0 clk_scan_p3 32.0}

# Delay one region's edge, as the self-test does
if {[info exists ::env(STAGGER_EXTRA_NS)]} {
    set_clock_latency -source $::env(STAGGER_EXTRA_NS) [get_clocks clk_scan_p1]
    puts "stagger: clk_scan_p1 delayed by $::env(STAGGER_EXTRA_NS) ns"
}

# Refuse a layout with no clock tree, whose latencies mean nothing
if {!$tree_built} {
    puts "check_stagger: FAIL $mode $corner: the layout has no clock tree yet, so the latency spread cannot be measured"
    exit 1
}

# Read each region's earliest and latest rising edge at its registers
set found {}
foreach {clock edge} $edges {
    with_output_to_variable text [list report_clock_latency -clocks [get_clocks $clock] -digits 4]
    set rise [string first "rise -> rise" $text]
    if {$rise < 0 || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} [string range $text $rise end] -> early late]} {
        puts "check_stagger: FAIL no latency of $clock at registers"
        exit 1
    }
    dict set found $clock [list $edge $early $late]
    puts [format "stagger: %s edge %.1f ns, latency %.3f to %.3f ns, spread %.3f ns" $clock $edge $early $late [expr {$late - $early}]]
    puts [format "FIGURE stagger_%s_spread_%s_%s_ns %.3f" $clock $mode $corner [expr {$late - $early}]]
}

# Measure the gap from each region's latest edge to the next region's earliest, across the period's end too
set clocks [dict keys $found]
set worst 1e9
set worst_pair ""
for {set index 0} {$index < [llength $clocks]} {incr index} {
    set this [lindex $clocks $index]
    set next [lindex $clocks [expr {($index + 1) % [llength $clocks]}]]
    lassign [dict get $found $this] edge _ late
    lassign [dict get $found $next] next_edge next_early _
    if {$next_edge <= $edge} { set next_edge [expr {$next_edge + $tester_period}] }
    set gap [expr {($next_edge + $next_early) - ($edge + $late)}]
    puts [format "stagger: %s to %s, %.3f ns apart" $this $next $gap]
    if {$gap < $worst} { set worst $gap; set worst_pair "$this to $next" }
}
puts [format "FIGURE stagger_gap_%s_%s_ns %.3f" $mode $corner $worst]

# Judge against the limit
if {$worst < $limit} {
    puts [format "check_stagger: FAIL %s %s: %s only %.3f ns apart, limit %.1f ns" $mode $corner $worst_pair $worst $limit]
    exit 1
}
puts [format "check_stagger: PASS %s %s: regions at least %.3f ns apart (%s), limit %.1f ns" $mode $corner $worst $worst_pair $limit]
