# Scan flop swap

source flow/common.tcl
load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for its scan twin
# A twin keeps the flop's pins and adds SCD and SCE, so a new instance takes the old
# one's name and nets; no resizer command swaps cells whose pins differ. The swap only
# makes and deletes unplaced instances, so it is safe after the grid is built.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set enable_net [[$block findBTerm $scan_enable] getNet]

set area_before 0.0
set area_after 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} continue
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    set area_before [expr {$area_before + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area_after [expr {$area_after + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr swapped
}
puts [format "scan: %d flops swapped, %.0f um2 of flops became %.0f um2" $swapped $area_before $area_after]

# Report flops left without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
        puts "scan: warning: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Connect the new cells' supply pins
global_connect

save_stage 3_scan
