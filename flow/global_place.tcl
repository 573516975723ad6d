# Global placement and scan stitching

source flow/common.tcl
load_stage 3_scan
read_timing

# Place once for the chains
set place_options [list -density $place_density]
if {$timing_driven} { lappend place_options -timing_driven }
global_placement {*}$place_options

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Place again with the chains
global_placement -incremental {*}$place_options

# Write the netlist for the equivalence check
write_verilog $build/4_gplace.v

save_stage 4_gplace
