# Final database, netlist and timing on extracted wires

set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
load_stage [expr {[info exists final_from] ? $final_from : "7_eco"}]
read_timing
set block [ord::get_db_block]

# Save the routed design before extraction, which drops the router's patches
write_verilog $build/final.v
save_stage final

# Time the extracted wires, scaled to each corner
read_corner_parasitics final
source flow/report.tcl
write_report final

# Carry the router's counts over
set channel [open $build/7_route_checks.txt]
set checks [read $channel]
close $channel
set channel [open $build/final.rpt a]
puts -nonewline $channel $checks
close $channel
