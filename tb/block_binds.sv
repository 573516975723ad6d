// Checks bound into the block for the block bench's runs of tb/run.sh

`timescale 1ns / 1ps

bind fit_partition fit_partition_checker u_port_checker (.*);

bind gafftopsail partition_gate_checker u_gate_checker (
  .clk_fit          (clk_fit),
  .test_mode        (test_mode),
  .cand_valid       (cand_valid),
  .cand_ready       (cand_ready),
  .cand_part        (cand_data[126:125]),
  .part_clk         ({u_part3.clk, u_part2.clk, u_part1.clk, u_part0.clk}),
  .part_rst_n       ({u_part3.rst_n, u_part2.rst_n, u_part1.rst_n, u_part0.rst_n}),
  .part_cand_valid  ({u_part3.cand_valid, u_part2.cand_valid, u_part1.cand_valid, u_part0.cand_valid}),
  .part_trk_credit  ({u_part3.trk_credit, u_part2.trk_credit, u_part1.trk_credit, u_part0.trk_credit}),
  .part_cfg_valid   ({u_part3.cfg_valid, u_part2.cfg_valid, u_part1.cfg_valid, u_part0.cfg_valid}),
  .part_cand_credit ({u_part3.cand_credit, u_part2.cand_credit, u_part1.cand_credit, u_part0.cand_credit}),
  .part_trk_valid   ({u_part3.trk_valid, u_part2.trk_valid, u_part1.trk_valid, u_part0.trk_valid}),
  .part_cfg_done    ({u_part3.cfg_done, u_part2.cfg_done, u_part1.cfg_done, u_part0.cfg_done}),
  .part_stat_tracks ({u_part3.stat_tracks, u_part2.stat_tracks, u_part1.stat_tracks, u_part0.stat_tracks}),
  .part_stat_busy   ({u_part3.stat_busy, u_part2.stat_busy, u_part1.stat_busy, u_part0.stat_busy})
);
