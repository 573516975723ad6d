# Partition abstract and timing views

# One corner a session, so that each view keeps its own corner's delays
set corners [list $::env(CORNER)]
set clock_tree_built 1
source flow/common.tcl
set sdc_file $::env(VIEW_SDC)
load_stage final
read_timing
read_corner_parasitics views_$::env(CORNER)

set corner [lindex $corners 0]
file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# Block every layer that the partition uses, so that the top routes around it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
puts "flow: $design view at the $corner corner written"
