# Hand-off views of a routed level: parasitics, timing view and abstract

# One corner a session, so that each view keeps its own corner's delays
set corners [list $::env(CORNER)]
set clock_tree_built 1
source flow/common.tcl
set sdc_file $::env(VIEW_SDC)
set out $::env(OUT)
load_stage final
read_timing
read_corner_parasitics handoff_$::env(CORNER)

set corner [lindex $corners 0]
file mkdir $out
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The corner's parasitics, as timed, and the abstract once
file copy -force $build/handoff_${corner}_$corner.spef $out/${design}_$corner.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "flow: $design hand-off views at the $corner corner written"
