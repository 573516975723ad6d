# Placement repair, legal placement and report

source flow/common.tcl
load_stage 4_gplace
read_timing
set block [ord::get_db_block]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup on placed wires
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp
}

# Legalize
detailed_placement
improve_placement
check_placement

# Sum cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# Report slow-corner timing on estimated wires
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set report $build/5_place.rpt
set channel [open $report w]
puts $channel "design $design"
puts $channel [format "cells %d" [llength [$block getInsts]]]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "macro_area_um2 %.0f" $macro_area]
puts $channel [format "core_area_um2 %.0f" $core_area]
puts $channel [format "utilization_pct %.1f" $utilization]
puts $channel [format "worst_slack_ns %.3f" $worst]
puts $channel [format "wns_ns %.3f" [expr {min($worst, 0.0)}]]
puts $channel [format "tns_ns %.3f" $total]
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "flow: %s utilization %.1f%%, worst slack %.3f ns, TNS %.3f ns" $design $utilization $worst $total]

save_stage 5_place
