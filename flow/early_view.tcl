# Placed partition view for the top's early checks

# Write a view of the placed partition at each corner, with ideal clocks and estimated wires, so
# that the top's early constraint checks can trace paths into the partitions before the
# partition is routed. Its delays are estimates and no later stage reads it.
set corners [list $::env(CORNER)]
source flow/common.tcl
set sdc_file $::env(VIEW_SDC)
set out $::env(OUT)
load_stage 4_gplace
read_timing
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $out
set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "flow: $design placed view at the $corner corner for early checks written"
