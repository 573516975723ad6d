# Timing ECO on the routed layout, on parasitics scaled to each corner

# The kit's extraction rules are nominal. Sign-off times the slow corner on the
# extracted capacitance times 1.12 and the fast one times 0.88, which the routing stage's
# own extraction leaves out, so this stage times both corners on scaled parasitics and
# repairs what misses there, on the routed database, before the final stage.
# Func mode repairs slew, setup and hold; a test mode, in a session of its own after it,
# repairs hold alone, since constraints of two modes read one after the other leave
# clocks and delays of both.
set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
set ::SIGNOFF_MODE $eco_mode
load_stage $eco_from
read_timing
set block [ord::get_db_block]

proc report_slack {when} {
    set text [format "setup slow %.3f, hold fast %.3f, hold slow %.3f" \
        [worst_slack_of slow max] [worst_slack_of fast min] [worst_slack_of slow min]]
    puts "flow: $::design eco $when: $text"
    return $text
}

read_corner_parasitics $eco_stage
set before [report_slack "$eco_mode before"]

# Repair on the scaled parasitics, then route the changed nets again
remove_fillers
set_routing_layers -signal $signal_layers
global_route -start_incremental
if {$eco_mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental
repair_antennas $diode_cell
detailed_route -output_drc $build/${eco_stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations violations left by the router after the ECO"
filler_placement $fill_cells
global_connect
check_placement
set antennas [check_antennas -report_file $build/${eco_stage}_antenna.rpt]
puts "flow: $antennas antenna violations after the ECO"
set channel [open $build/7_route_checks.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
read_corner_parasitics $eco_stage
set after [report_slack "$eco_mode after"]
set channel [open $build/$eco_stage.txt w]
puts $channel "before $before"
puts $channel "after $after"
close $channel
save_stage $eco_stage
