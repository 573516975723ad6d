# Top-level power grid

source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Join cell and SRAM supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The partitions' abstracts block TopMetal1, so its straps stop at their edges and stand
# in the spine, the channel and the margins alone. TopMetal2 crosses the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition -macro -cells $design_block -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Join the upright buffer SRAMs to the spine's TopMetal1 straps
define_pdn_grid -name upright_sram -macro -cells $buffer_sram -grid_over_boundary
add_pdn_connect -grid upright_sram -layers {Metal4 TopMetal1}

pdngen

# Add the supply trunks and their taps
# Each trunk runs on TopMetal2 across the whole die height and feeds every strap of its
# rail that it crosses; it carries the north-south current that TopMetal1 can carry only
# in the spine and the margins. A trunk cuts the other rail's straps where it crosses
# them, with their vias, so the straps of a rail fall into pieces between the other
# rail's trunks, and each piece is fed only if a trunk of its own rail with a tap lies on
# it. So the trunks alternate between the rails from west to east, the first at the west
# edge and the last at the east edge, where the other rail's straps end short of them,
# and every trunk has a tap. The taps are supply pins on TopMetal2 from the die edge to
# the rail's outermost full-length strap; trunk_plan gives each trunk its rail, its place
# as a share of the die width (0 and 1 stand 4 um inside the edges) and its taps.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

# Keep the wide-metal spacing of TopMetal2 between a trunk and the cut strap
set spacing [dbu 6.0]
set min_piece [dbu [expr {2 * $tap_width}]]
set half_tap [expr {[dbu $tap_width] / 2}]
set inset [expr {[dbu 4.0] + $half_tap}]
set die [$block getDieArea]
set grid [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]

proc strap_boxes {net layer {length 0}} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > $length} { lappend boxes $box }
        }
    }
    return $boxes
}

# Cut one strap piece between gap0 and gap1, with the vias up to it in the gap
proc cut_strap {strap gap0 gap1} {
    set owner [$strap getSWire]
    set layer [$strap getTechLayer]
    foreach box [$owner getWires] {
        if {![$box isVia] || [$box xMax] <= $gap0 || [$box xMin] >= $gap1} continue
        if {[$box yMax] <= [$strap yMin] || [$box yMin] >= [$strap yMax]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] eq $layer} { odb::dbSBox_destroy $box }
    }
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $strap
    # A stub shorter than min_piece would join nothing, so it is left out
    if {$gap0 - $x0 >= $::min_piece} { odb::dbSBox_create $owner $layer $x0 $y0 $gap0 $y1 STRIPE }
    if {$x1 - $gap1 >= $::min_piece} { odb::dbSBox_create $owner $layer $gap1 $y0 $x1 $y1 STRIPE }
}

# Find the tap's span at each edge: from the rail's outermost full-length strap out
set length [expr {[$die dx] / 2}]
set spans {}
foreach edge {top bottom} {
    foreach name {VDD VSS} {
        set boxes [strap_boxes [$block findNet $name] $layer $length]
        set key [expr {$edge eq "top" ? "yMax" : "yMin"}]
        set sorted [lsort -integer -command [list apply {{key a b} { expr {[$a $key] - [$b $key]} }} $key] $boxes]
        set strap [expr {$edge eq "top" ? [lindex $sorted end] : [lindex $sorted 0]}]
        if {$edge eq "top"} {
            dict set spans $edge $name [list [$strap yMin] [$die yMax]]
        } else {
            dict set spans $edge $name [list [$die yMin] [$strap yMax]]
        }
    }
}

# Place the trunks and check that they alternate, with one at each edge
set trunks {}
set pins {}
set taps {VDD 0 VSS 0}
foreach {name share edges} $trunk_plan {
    if {$share <= 0.0} {
        set x [expr {[$die xMin] + $inset}]
    } elseif {$share >= 1.0} {
        set x [expr {[$die xMax] - $inset}]
    } else {
        set x [expr {round(([$die xMin] + $share * [$die dx]) / $grid) * $grid}]
    }
    if {![llength $edges]} { error "pdn: the trunk of $name at $share has no tap" }
    lappend trunks [list $x $name $share]
    foreach edge $edges {
        lassign [dict get $spans $edge $name] y0 y1
        lappend pins [list $name $x $y0 $y1]
        dict incr taps $name
    }
}
set trunks [lsort -integer -index 0 $trunks]
set previous ""
foreach trunk $trunks {
    if {[lindex $trunk 1] eq $previous} { error "pdn: two trunks of $previous side by side, at [lindex $trunk 2]" }
    set previous [lindex $trunk 1]
}
if {[lindex $trunks 0 2] > 0.0 || [lindex $trunks end 2] < 1.0} { error "pdn: the outermost trunks must stand at the edges" }

# Draw the trunks
foreach trunk $trunks {
    lassign $trunk x name share
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set gap0 [expr {$share <= 0.0 ? [$die xMin] : $x - $half_tap - $spacing}]
    set gap1 [expr {$share >= 1.0 ? [$die xMax] : $x + $half_tap + $spacing}]
    foreach piece [strap_boxes [$block findNet $other] $layer] {
        if {[$piece xMax] <= $gap0 || [$piece xMin] >= $gap1} continue
        cut_strap $piece $gap0 $gap1
    }
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $layer [expr {$x - $half_tap}] [$die yMin] [expr {$x + $half_tap}] [$die yMax] STRIPE
}
puts "flow: [llength $trunks] supply trunks on TopMetal2, [dict get $taps VDD] taps on VDD and [dict get $taps VSS] on VSS"

# Draw the pins over the trunks' ends
foreach pin $pins {
    lassign $pin name x y0 y1
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half_tap}] $y0 [expr {$x + $half_tap}] $y1
    $bpin setPlacementStatus FIRM
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
