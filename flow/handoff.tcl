# Hand-off views of a routed level: parasitics, timing view and abstract

# One corner and one mode a session, so that each view keeps its own corner's delays
set corners [list $::env(CORNER)]
set SIGNOFF_MODE $::env(MODE)
set clock_tree_built 1
source flow/common.tcl
set sdc_file $::env(VIEW_SDC)
set out $::env(OUT)
set mode $::env(MODE)
load_stage final
read_timing
read_corner_parasitics handoff_${mode}_$::env(CORNER)

# Timing view of the mode at this corner
set corner [lindex $corners 0]
file mkdir $out
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib

# The corner's parasitics, as timed, and the abstract once
if {$mode eq "func"} {
    file copy -force $build/handoff_${mode}_${corner}_$corner.spef $out/${design}_$corner.spef
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
}
puts "flow: $design hand-off views of $mode mode at the $corner corner written"
