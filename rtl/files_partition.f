rtl/sram_256x64.sv
rtl/sram_512x64.sv
rtl/candidate_buffer.sv
rtl/constant_store.sv
rtl/track_output.sv
rtl/fit_lane.sv
rtl/reciprocal_unit.sv
rtl/pull_select.sv
rtl/fit_engine.sv
rtl/fit_partition.sv
