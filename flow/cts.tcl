# Clock tree and timing repair

set corners {slow fast}
source flow/common.tcl
load_stage 5_place
read_timing
set block [ord::get_db_block]

# Buffer the ports
# Sign-off wants a cell at every switching port. Inputs under case analysis get none
# from buffer_ports, so scan_en and test_mode get theirs here.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The scan outputs leave through the gate that holds them low in function, which
# buffer_ports passes by, so each gets its port buffer here.
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} continue
    if {[regexp {^sg13g2_buf_} [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name scan_out_${index}_port_buffer -net_name scan_out_${index}_buffered
}

# Build the scan enable and test mode trees
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Build the clock trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew {*}$cts_options
report_cts

# Give each clock port that fans out a buffer of its own
# The tree starts behind the clock muxes when a port drives nothing else, and a clock of
# few registers can be left with none, so such a port gets a buffer here.
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] < 2} continue
    if {[lsearch -regexp [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] {^sg13g2_(buf|inv)_}] >= 0} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    puts "flow: buffer on clock port $port ahead of [llength $loads] loads"
}

# Time ports against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
source flow/report.tcl
write_report 6_cts

save_stage 6_cts
