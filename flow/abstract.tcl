# Partition abstract for the top

source flow/common.tcl
load_stage 5_place

# Block every layer that the partition uses, so that the top routes around it
write_abstract_lef -bloat_occupied_layers $build/$design.lef
save_stage abstract
