# Scan chains across both levels

source scripts/check_flat_load.tcl
set top_chains_file $::env(TOP_CHAINS)
set part_chains_file $::env(PART_CHAINS)
set floorplan_logs $::env(FLOORPLAN_LOGS)
set chain_limit 24
set failures 0

proc report {ok text} {
    puts "check_chains: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# Read a chain description as {index input output flops}
proc read_chains {path} {
    if {![file exists $path]} { error "check_chains: $path is missing" }
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) length \d+} $line -> index input output]} {
            lappend chains [list $index $input $output {}]
        } elseif {[regexp {^  (\S.*)$} $line -> flop] && [llength $chains]} {
            set last [lindex $chains end]
            lset chains end 3 [concat [lindex $last 3] [list $flop]]
        }
    }
    close $channel
    return $chains
}

# Count the chains of the block
set top_chains [read_chains $top_chains_file]
set part_chains [read_chains $part_chains_file]
set total [expr {[llength $top_chains] + [llength $partitions] * [llength $part_chains]}]
puts "FIGURE scan_chains_total $total"
report [expr {$total <= $chain_limit}] "$total chains in all ([llength $top_chains] top, [llength $part_chains] in each of [llength $partitions] partitions), limit $chain_limit"

# Take the chain items of the floorplan check on each level's layout
# That check traces every chain in the layout from its scan input to its scan output, and
# judges balance and chain ends, so its items are taken over unchanged.
foreach log $floorplan_logs {
    if {![file exists $log]} { error "check_chains: $log is missing" }
    set items 0
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check_floorplan: (PASS|FAIL) (chain \d+ from .*|\d+ of \d+ scan flops on chains|chains of .*|chain ends on .*|chain description .*)$} \
                $line -> verdict text]} {
            report [expr {$verdict eq "PASS"}] "[file rootname [file tail $log]]: $text"
            incr items
        }
    }
    close $channel
    report [expr {$items > 0}] "$items chain items read from $log"
}

# Check that every flop of a chain is clocked by its region's test clock
# The constraints of shift mode select the test clocks, so each register's clock is the
# region that shifts it.
set clocked {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] { dict lappend clocked [get_full_name $cell] [get_name $clock] }
}
proc check_region {chains prefix clock} {
    set outside 0
    set example ""
    foreach chain $chains {
        foreach flop [lindex $chain 3] {
            set name $prefix$flop
            set clocks [expr {[dict exists $::clocked $name] ? [dict get $::clocked $name] : {}}]
            if {$clocks ne [list $clock]} {
                incr outside
                if {$example eq ""} { set example "$name on {$clocks}" }
            }
        }
    }
    return [list $outside $example]
}
lassign [check_region $top_chains "" clk_scan_top] outside example
report [expr {$outside == 0}] "$outside flops of the top's chains off clk_scan_top[expr {$outside ? ", first $example" : ""}]"
foreach instance $partitions {
    set part [string range $instance end end]
    lassign [check_region $part_chains $instance/ clk_scan_p$part] outside example
    report [expr {$outside == 0}] "$outside flops of $instance's chains off clk_scan_p$part[expr {$outside ? ", first $example" : ""}]"
}

# Check that each scan port of the block reaches its own region's chain
proc first_endpoint {args} {
    with_output_to_variable text [concat report_checks $args -path_delay max -format json]
    if {[regexp {"endpoint": "([^"]+)"} $text -> pin]} { return $pin }
    return ""
}
proc first_startpoint {args} {
    with_output_to_variable text [concat report_checks $args -path_delay max -format json]
    if {[regexp {"startpoint": "([^"]+)"} $text -> pin]} { return $pin }
    return ""
}
set wrong {}
set ports 0
foreach {prefix chains offset count} [list "" $top_chains 0 1 u_part $part_chains 4 [llength $partitions]] {
    for {set copy 0} {$copy < $count} {incr copy} {
        set instance [expr {$prefix eq "" ? "" : "$prefix$copy/"}]
        foreach chain $chains {
            lassign $chain index input output flops
            set bit [expr {$offset + $copy * [llength $chains] + $index}]
            set first "$instance[lindex $flops 0]/SCD"
            set last "$instance[lindex $flops end]"
            set found_first [first_endpoint -from [get_ports "scan_in\[$bit\]"]]
            set found_last [file dirname [first_startpoint -to [get_ports "scan_out\[$bit\]"]]]
            incr ports
            if {$found_first ne $first} { lappend wrong "scan_in\[$bit\] reaches '$found_first', not $first" }
            if {$found_last ne $last} { lappend wrong "scan_out\[$bit\] comes from '$found_last', not $last" }
        }
    }
}
report [expr {[llength $wrong] == 0}] "$ports scan port pairs reach the ends of their own region's chain[expr {[llength $wrong] ? ", not [lrange $wrong 0 2]" : ""}]"

if {$failures} {
    puts "check_chains: FAILED $failures items"
    exit 1
}
puts "check_chains: passed"
