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

# Add the supply taps and their trunks
# Each tap is a supply pin on TopMetal2 from the die edge to its rail's outermost
# full-length strap, and goes on as a trunk across the whole die height, so that it feeds
# every strap of its rail that it crosses. The trunks carry the north-south current that
# TopMetal1 can carry only in the spine and the margins. Every strap piece of the other
# rail that a trunk crosses is cut there, with its vias.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

# Keep the wide-metal spacing of TopMetal2 between a trunk and the cut strap
set spacing [dbu 6.0]
set half_tap [expr {[dbu $tap_width] / 2}]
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
    if {$gap0 > $x0} { odb::dbSBox_create $owner $layer $x0 $y0 $gap0 $y1 STRIPE }
    if {$gap1 < $x1} { odb::dbSBox_create $owner $layer $gap1 $y0 $x1 $y1 STRIPE }
}

# Place the pins: each reaches from its edge to the outermost full-length strap of its rail
set pins {}
set trunks {}
set length [expr {[$die dx] / 2}]
foreach edge {top bottom} {
    foreach name {VDD VSS} sign {-1 1} {
        set boxes [strap_boxes [$block findNet $name] $layer $length]
        set key [expr {$edge eq "top" ? "yMax" : "yMin"}]
        set sorted [lsort -integer -command [list apply {{key a b} { expr {[$a $key] - [$b $key]} }} $key] $boxes]
        set strap [expr {$edge eq "top" ? [lindex $sorted end] : [lindex $sorted 0]}]
        if {$edge eq "top"} {
            set y0 [$strap yMin]
            set y1 [$die yMax]
        } else {
            set y0 [$die yMin]
            set y1 [$strap yMax]
        }
        foreach share [dict get $tap_shares $edge] {
            set middle [expr {round(([$die xMin] + $share * [$die dx]) / $grid) * $grid}]
            set x [expr {$middle + $sign * 2 * $half_tap}]
            lappend pins [list $name $x $y0 $y1]
            dict set trunks $x $name
        }
    }
}

# Draw the trunks, each once where a north and a south tap share it
dict for {x name} $trunks {
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set gap0 [expr {$x - $half_tap - $spacing}]
    set gap1 [expr {$x + $half_tap + $spacing}]
    foreach piece [strap_boxes [$block findNet $other] $layer] {
        if {[$piece xMax] <= $gap0 || [$piece xMin] >= $gap1} continue
        cut_strap $piece $gap0 $gap1
    }
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $layer [expr {$x - $half_tap}] [$die yMin] [expr {$x + $half_tap}] [$die yMax] STRIPE
}
puts "flow: [dict size $trunks] supply trunks on TopMetal2"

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
