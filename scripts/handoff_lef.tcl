# Abstract of a hand-off LEF as a list

# Read the kit's technology and the abstract into a design of one instance
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set db [ord::get_db]
set master [$db findMaster $::env(CELL)]
if {$master eq "NULL"} { error "handoff_lef: no macro $::env(CELL) in $::env(BLOCK_LEF)" }
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip handoff_abstract]
set inst [odb::dbInst_create $block $master u_block]
puts "handoff_lef: [$master getName] placed as [$inst getName]"

set out [open $::env(OUT) w]
puts $out "units [[$db getTech] getDbUnitsPerMicron]"
puts $out "size [$master getWidth] [$master getHeight]"

# Routing layers of the technology
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { puts $out "routing [$layer getName]" }
}

# Pins, one line a shape
set shapes 0
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            puts $out "pin [$term getName] [$term getSigType] [$term getIoType] [$layer getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr shapes
        }
    }
}

# Obstructions
set blocked 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    puts $out "obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr blocked
}
close $out
puts "handoff_lef: [llength [$master getMTerms]] pins, $shapes pin shapes, $blocked obstructions written to $::env(OUT)"
