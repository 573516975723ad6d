# Floorplan and scan check

set level $::env(LEVEL)
set layout $::env(DEF)
set chain_file $::env(CHAINS)
source flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }
set failures 0

proc report {ok text} {
    if {$ok} {
        puts "check_floorplan: PASS $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the placed layout
foreach path [list $layout $chain_file signoff/$level.limits.toml] {
    if {![file exists $path]} { error "check_floorplan: $path is missing" }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lef $block_lefs { read_lef $lef }
if {[string match *.odb $layout]} { read_db $layout } else { read_def $layout }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $level from $layout"

# Check the utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
lassign $utilization_band low high
report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), band %.1f to %.1f%%" \
    $utilization $cell_area $macro_area $low $high]

# Check that every cell is placed
set unplaced [llength [lmap inst $cells { if {[$inst isPlaced]} continue; set inst }]]
report [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# Check macro orientations in name order
foreach {master orientations} $macro_plan {
    set names [lsort -dictionary [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    set found [lmap name $names { [$block findInst $name] getOrient }]
    report [expr {$found eq $orientations}] "orientation of $master ($names): $found, planned $orientations"
}

# Find the side of a macro that its signal pins lie on, and their mean place
proc pin_side {inst} {
    set transform [$inst getTransform]
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
                lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
            }
        }
    }
    set box [$inst getBBox]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set gaps [list \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    return [list [lindex [lsort -real -stride 2 -index 1 $gaps] 0] $x $y]
}

proc middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Tell whether a point lies beyond a macro's pin side
proc faces {side from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    switch $side {
        left { return [expr {$x1 < $x0}] }
        right { return [expr {$x1 > $x0}] }
        bottom { return [expr {$y1 < $y0}] }
        top { return [expr {$y1 > $y0}] }
    }
}

# Check that macro pin edges face their partner or the spine
set die_middle [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
foreach {master facing} $macro_facing {
    set group [lmap inst $macros { if {[[$inst getMaster] getName] ne $master} continue; set inst }]
    foreach inst $group {
        lassign [pin_side $inst] side pin_x pin_y
        if {$facing eq "each_other"} {
            set others [lmap other $group { if {$other eq $inst} continue; middle $other }]
            set ok [expr {[llength $others] > 0}]
            foreach other $others { set ok [expr {$ok && [faces $side [middle $inst] $other]}] }
            report $ok "pins of [$inst getName] on its $side edge face the other $master"
        } else {
            set ok [faces $side [middle $inst] $die_middle]
            report $ok "pins of [$inst getName] on its $side edge face the spine"
            set centre_y [lindex $die_middle 1]
            set near [expr {abs($pin_y - $centre_y) < abs([lindex [middle $inst] 1] - $centre_y)}]
            report $near "pins of [$inst getName] lie in its half nearer the die's centre line"
        }
    }
}

# Check that each macro is fixed, on the manufacturing grid and clear of every other macro
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    report [expr {$status in {FIRM LOCKED COVER}}] "$name is fixed in place ($status)"
    lassign [$inst getOrigin] x y
    report [expr {$x % $grid == 0 && $y % $grid == 0}] \
        [format "%s lies on the %.3f um manufacturing grid at (%.3f, %.3f)" $name [microns $grid] [microns $x] [microns $y]]
}
set overlaps 0
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
            puts "check_floorplan: [$first getName] overlaps [$second getName]"
            incr overlaps
        }
    }
}
report [expr {$overlaps == 0}] "$overlaps pairs of macros overlap"

# Check macros inside the core and keep-outs clear of cells
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    report $inside "[$inst getName] lies inside the core"
    set planned [dict get $macro_halos [[$inst getMaster] getName]]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        report [expr {$planned == 0}] "$name has no keep-out, planned $planned um"
        continue
    }
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    set least [microns [tcl::mathfunc::min {*}$sides]]
    report [expr {$least >= $planned - 0.001}] [format "%s keeps out %.1f um, planned %.1f um" $name $least $planned]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
    report [expr {$intruders == 0}] "$intruders cells inside the keep-out of $name"
}

# Read the routing limits of the specification
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer *= *"([^"]+)"} $limits -> top_layer]} { error "check_floorplan: no top_layer in the limits" }
if {![regexp {top_supply_layer *= *"([^"]+)"} $limits -> top_supply_layer]} { error "check_floorplan: no top_supply_layer in the limits" }
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] end]
report [expr {[[$tech findLayer $flow_top] getRoutingLevel] <= $top_level}] \
    "flow routes signals up to $flow_top, limit $top_layer"

# Check pins on their planned edges, spans and layers
proc edge_position {box} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edges [list \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    if {$edge in {left right}} {
        set share [expr {($y - [$die yMin]) / double([$die dy])}]
    } else {
        set share [expr {($x - [$die xMin]) / double([$die dx])}]
    }
    return [list $edge $share]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set plan {}
    foreach entry $pin_plan {
        foreach pattern [concat {*}[lindex $entry 4]] {
            if {[string match $pattern $name]} { set plan $entry; break }
        }
        if {$plan ne ""} break
    }
    set bpins [$bterm getBPins]
    if {$plan eq "" || ![llength $bpins]} { lappend misplaced "$name (no plan or no pin)"; continue }
    lassign $plan edge first last layers
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lassign [edge_position $box] found share
            set layer [[$box getTechLayer] getName]
            if {$found ne $edge || $share < $first || $share > $last || $layer ni $layers} {
                lappend misplaced [format "%s (%s at %.2f on %s)" $name $found $share $layer]
            }
        }
    }
}
report [expr {[llength $misplaced] == 0}] \
    "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their planned edges and layers[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"

# Check signal pins and wires within the top layer
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
report [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires; break }
    }
}
report [expr {$high_wires == 0}] "$high_wires signal nets wired above $top_layer"

# Check supply wires within the top supply layer and supply pins on the planned layer
set high_supply 0
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $supply_level} { incr high_supply }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
        }
    }
}
report [expr {$high_supply == 0}] "$high_supply supply shapes above $top_supply_layer"
set pin_layers [lsort -unique $supply_pins]
report [expr {[llength $supply_pins] > 0 && $pin_layers eq $supply_pin_layer}] \
    "[llength $supply_pins] supply pin shapes on $pin_layers, planned $supply_pin_layer"

# Trace the scan chains from each scan input to its scan output
# Repairs may put buffers or inverter pairs into a chain.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

# The scan output's gate passes the chain on its A input, with scan_en on B
proc is_scan_out_gate {iterm} {
    return [expr {[regexp {^sg13g2_and2_} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# Find the scan flops that a net feeds, through buffers and inverters, and the ports it reaches
proc next_on_chain {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend flops $inst
        } elseif {[is_buffer $inst] || [is_scan_out_gate $iterm]} {
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lassign [next_on_chain [$out getNet]] more more_ports
                lappend flops {*}$more
                lappend ports {*}$more_ports
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set lengths {}
set chain_ends {}
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm [format $scan_in_pattern $chain]]
    set output [format $scan_out_pattern $chain]
    set length 0
    set last ""
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set status "no scan input"
    while {$net ne "NULL"} {
        lassign [next_on_chain $net] flops ports
        if {$output in $ports} { set status ok; break }
        if {[llength $flops] != 1} { set status "[llength $flops] flops after [expr {$last eq "" ? "the input" : [$last getName]}]"; break }
        set last [lindex $flops 0]
        incr length
        if {$length > $scan_flops} { set status "a loop"; break }
        set net [[$last findITerm Q] getNet]
    }
    report [expr {$status eq "ok"}] "chain $chain from [format $scan_in_pattern $chain] to $output: $length flops, $status"
    lappend lengths $length
    lappend chain_ends $last
    incr traced $length
}
report [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on chains"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]
report [expr {$shortest > 0 && $spread <= $scan_balance}] \
    [format "chains of %d to %d flops, %.1f%% apart, limit %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]

# Check chain ends clear of synchronizers, named as such or with a tie cell on D
foreach inst $chain_ends {
    if {$inst eq ""} continue
    set name [$inst getName]
    set sync 0
    foreach pattern $sync_patterns { if {[string match $pattern $name]} { set sync 1 } }
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set sync 1 }
        }
    }
    report [expr {!$sync}] "chain ends on $name, no synchronizer stage"
}

# Check the chain description against the layout
set written {}
set channel [open $chain_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain \d+ \S+ \S+ length (\d+)} $line -> length]} { lappend written $length }
}
close $channel
report [expr {$written eq $lengths}] "chain description $chain_file gives lengths $written"

# Check the channels between partitions stacked north and south
if {[info exists channel_max]} {
    set blocks [lmap inst $macros { if {[[$inst getMaster] getName] ne $design_block} continue; set inst }]
    foreach first $blocks {
        foreach second $blocks {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a yMax] > [$b yMin] || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
            set gap [microns [expr {[$b yMin] - [$a yMax]}]]
            report [expr {$gap <= $channel_max}] [format "channel between %s and %s %.1f um, limit %.0f um" \
                [$first getName] [$second getName] $gap $channel_max]
        }
    }
}

if {$failures} {
    puts "check_floorplan: $level FAILED $failures checks"
    exit 1
}
puts "check_floorplan: $level passed"
