rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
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
rtl/clock_control.sv
rtl/cand_distributor.sv
rtl/track_merger.sv
rtl/track_buffer.sv
rtl/apb_slave.sv
rtl/config_regs.sv
rtl/gafftopsail.sv
