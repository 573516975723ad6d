# Worst slack at each port of the linked design, by arc

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# A path starts or ends at a data port when its pin is a port of the design and no clock's source
proc at_data_port {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 && $name ni $::clock_ports}
}

# Worst slack of the paths that find_timing_paths gives for the arguments and that the filter keeps
proc worst_slack {filter args} {
    set worst "-"
    foreach end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set path [$end path]
        set through [expr {[at_data_port [[$path start_path] pin]] && [at_data_port [$end pin]]}]
        switch $filter {
            check { set keep [expr {([$end is_check] || [$end is_path_delay]) && !$through}] }
            clocked { set keep [expr {!$through}] }
            through { set keep $through }
        }
        if {!$keep} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "-" || $slack < $worst} { set worst [format %.4f $slack] }
    }
    return $worst
}

# One line a port: name, direction, then max and min slack of each arc
set channel [open $::out_file w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set slacks [list [worst_slack check -from $object -path_delay max] [worst_slack check -from $object -path_delay min]]
        lappend slacks [worst_slack through -from $object -to [all_outputs] -path_delay max]
        lappend slacks [worst_slack through -from $object -to [all_outputs] -path_delay min]
    } elseif {$direction eq "output"} {
        set slacks [list [worst_slack clocked -to $object -path_delay max] [worst_slack clocked -to $object -path_delay min]]
        lappend slacks - -
    } else {
        continue
    }
    puts $channel "$port $direction [join $slacks]"
}
close $channel
puts "handoff_timing: slacks of [llength [get_ports *]] ports written to $::out_file"

puts "handoff_timing: done"
