# Hand-off constraints of one mode

# Read the level's constraints in the mode at the slow corner, so that each port budget
# resolves to its reference register, and write them out with every value in place.
set corners slow
set SIGNOFF_MODE $::env(MODE)
set clock_tree_built 1
source flow/common.tcl
set out $::env(OUT)
set mode $::env(MODE)
load_stage final
read_timing
read_corner_parasitics handoff_sdc_$mode

file mkdir $out
write_sdc -no_timestamp $out/${design}_$mode.sdc
puts "flow: $design hand-off constraints of $mode mode written"
