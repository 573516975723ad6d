# Global route, antenna repair and detailed route

set corners {slow fast}
set clock_tree_built 1
set groute_hold_repair 1
source flow/common.tcl
load_stage [expr {[llength $test_balance] ? "6_test" : "6_cts"}]
read_timing
set block [ord::get_db_block]

# Guard the nets across the partitions' edges
# The partition's abstract carries no antenna values, so a diode stands beside each
# partition input and beside each gate that a partition drives.
if {[info exists design_block]} {
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $design_block} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set guarded {}
            if {[$iterm isInputSignal]} {
                lappend guarded $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend guarded $load }
                }
            }
            foreach pin $guarded {
                lassign [$pin getAvgXY] found x y
                if {!$found} { set x [[[$pin getInst] getBBox] xMin]; set y [[[$pin getInst] getBBox] yMin] }
                set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    global_connect
    detailed_placement
    puts "flow: $diodes diodes beside the partitions' pins and the gates they drive"
}

# Route on the gcell grid
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build/7_route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$groute_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement
global_route -congestion_report_file $build/7_route_congestion.rpt
estimate_parasitics -global_routing
source flow/report.tcl
write_report 7_groute

# Repair antennas on the global routes
repair_antennas $diode_cell
check_placement

# Route in detail
detailed_route -output_drc $build/7_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations violations left by the router"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

set antennas [check_antennas -report_file $build/7_route_antenna.rpt]
puts "flow: $antennas antenna violations"
set channel [open $build/7_route_checks.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel

save_stage 7_route
