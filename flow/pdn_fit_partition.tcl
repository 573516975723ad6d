# Partition power grid

source flow/common.tcl
load_stage 1_floorplan

# Join cell and SRAM supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on Metal1 reach the vertical TopMetal1 straps by via stacks, and the TopMetal1
# straps are the block's supply pins. Metal5 carries straps only over the flat SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap the flat constant SRAMs
# Their Metal4 supply bars run north-south, so horizontal Metal5 straps cross them. The
# pitch stays under the 38.8 um of the short VDD bars, so every bar gets a via.
define_pdn_grid -name flat_sram -macro -cells $constant_sram -grid_over_boundary
add_pdn_stripe -grid flat_sram -layer Metal5 -width $flat_strap_width -pitch $flat_strap_pitch -offset $flat_strap_offset
add_pdn_connect -grid flat_sram -layers {Metal4 Metal5}
add_pdn_connect -grid flat_sram -layers {Metal5 TopMetal1}

# Join the upright candidate SRAMs
# Their bars run east-west, along Metal5. The core's vertical TopMetal1 straps cross them
# instead, with via stacks down to Metal4, and Metal5 over them is left to signals.
define_pdn_grid -name upright_sram -macro -cells $candidate_sram -grid_over_boundary
add_pdn_connect -grid upright_sram -layers {Metal4 TopMetal1}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
