# Scan chains by location

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tell synchronizer stages
# A flop counts as one when it lies in a synchronizer module, when its name matches a
# synchronizer pattern (flat netlists keep the instance path), or when a tie cell drives
# its D, as in the first stage of a reset synchronizer.
proc is_synchronizer {inst} {
    set name [$inst getName]
    foreach pattern $::sync_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    set module [$inst getModule]
    while {$module ne "NULL" && [$module getModInst] ne "NULL"} {
        if {[$module getName] in $::sync_modules} { return 1 }
        set module [[$module getModInst] getParent]
    }
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

# Take out buffers and tie cells that drive nothing once a port has left their net
proc drop_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} return
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_dead_drivers $input }
    }
    odb::dbNet_destroy $net
}

# Find the cell at the root of a flop's clock
# The walk passes buffers and clock gates and stops at the first other cell or at a port.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set steps 0} {$net ne "NULL" && $steps < 32} {incr steps} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $master]} { return [$driver getName] }
        set net [[$driver findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan: $count scan flops for $scan_chains chains" }

# Split into stripes of equal count across the core, then order each stripe in a
# serpentine over bands of rows, starting at the end nearer its scan input.
set flops [lsort -integer -index 1 $flops]
set band [dbu $scan_band]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend stripe [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $stripe]] { lindex $flop 0 }]
    set input [port_center [format $scan_in_pattern $chain]]
    if {[distance $input [center [lindex $order end]]] < [distance $input [center [lindex $order 0]]]} {
        set order [lreverse $order]
    }

    # Group the flops by clock root, in the order that the level gives
    # In shift mode each root's tree delays the test clock by its own amount, and a hop
    # into a later tree needs hold cells. With each chain running through the roots from
    # the latest tree to the earliest, only the hops between groups cross trees, and those
    # meet hold.
    if {[info exists scan_root_order]} {
        set ranked {}
        foreach inst $order {
            set rank [lsearch -exact $scan_root_order [clock_root $inst]]
            lappend ranked [list $inst [expr {$rank < 0 ? [llength $scan_root_order] : $rank}]]
        }
        set ranked [lsort -integer -index 1 $ranked]
        set order [lmap item $ranked { lindex $item 0 }]
        set groups {}
        foreach item $ranked { dict incr groups [lindex $item 1] }
        puts "scan: chain $chain flops by clock root: [join [lmap {rank members} $groups { list [lindex [concat $scan_root_order other] $rank] $members }] {, }]"
    }

    # Keep synchronizer stages off both ends of the chain
    if {[is_synchronizer [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![is_synchronizer [lindex $order $index]]} break
        }
        if {$index < 0} { error "scan: chain $chain holds synchronizer stages alone" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    if {[is_synchronizer [lindex $order 0]]} {
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {![is_synchronizer [lindex $order $index]]} break
        }
        set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
    lappend chains $order
}

# Stitch the scan input, SCD to Q down the chain, and a gate to the scan output
# The gate holds each scan output low while scan_en is low, so that in functional mode the
# output is known from reset on and does not follow the chain's last flop.
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set enable_net [[$block findBTerm $scan_enable] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm [format $scan_in_pattern $chain]] getNet]
    foreach inst [lindex $chains $chain] {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm [format $scan_out_pattern $chain]]
    set old_net [$port getNet]
    $port disconnect

    # Rename a net that keeps the port's name once the port has left it
    # Buffer removal can leave the port's name on a tie net that other pins share. Read
    # back as Verilog, that net and the port would be one, with two drivers.
    if {$old_net ne "NULL" && [$old_net getName] eq [$port getName]} {
        $old_net rename "scan_out_released_$chain"
    }
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
    drop_dead_drivers $old_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $port_net
    lassign [center $inst] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
global_connect

# Write the chain description
set lengths [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
set channel [open $build/scan_chains.txt w]
puts $channel "design $design"
puts $channel "test_clock $scan_clock"
puts $channel "scan_enable $scan_enable"
puts $channel "chains $scan_chains"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    puts $channel ""
    puts $channel "chain $chain [format $scan_in_pattern $chain] [format $scan_out_pattern $chain] length [llength $order]"
    foreach inst $order { puts $channel "  [string map {\\ {}} [$inst getName]]" }
}
close $channel
puts [format "scan: %d chains of %d to %d flops (%.1f%% apart), written to %s" \
    $scan_chains $shortest $longest [expr {100 * $spread}] $build/scan_chains.txt]
if {$spread > $scan_balance} { error "scan: chains differ by over [expr {100 * $scan_balance}]%" }
