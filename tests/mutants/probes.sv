// Internal probes of the mutants in this folder, for the mutant-survivor check
//
// Bound into gafftopsail, it writes the signals that each mutant changes directly, and the
// next registers on their way to a port, to the file named by +probe_trace=PATH, at the
// falling edge of every clock and at the release of the fit reset. The check never judges
// them: it counts the samples in which the mutated design's probes differ from the clean
// design's, which tells whether a run reached the mutated logic at all. The ports alone
// decide the check.

`timescale 1ns / 1ps

module mutant_probes (
  input logic        clk_fit,
  input logic        clk_apb,
  input logic        clk_scan_top,
  input logic        clk_scan_p0,
  input logic        clk_scan_p1,
  input logic        clk_scan_p2,
  input logic        clk_scan_p3,
  input logic        rst_fit_n,
  // config_write_hold: the top's cfg_write and each partition's copy of it
  input logic        cfg_write,
  input logic [3:0]  cfg_write_pin,
  // lane_operand_valid_reset: the flags and accumulators of partition 2's lane 2
  input logic [1:0]  lane_operand_valid,
  input logic [1:0]  lane_product_valid,
  input logic [39:0] lane_accumulator0,
  input logic [39:0] lane_accumulator1,
  // request_sync_reset (self-test): the synchronized request
  input logic        request_seen,
  // store_busy_terms, partition_pin_busy, hold_count_odd, c_update_write: partition 0's
  // store busy flag, partition 1's stat_busy, partition 0's hold count and partition 3's
  // element 10 of C
  input logic        store_busy0,
  input logic        stat_busy1,
  input logic [2:0]  hold_count0,
  input logic [17:0] c_value10,
  // element_used_lane1: the issue flags of partition 1's lane 1, and the results of the
  // one-element operations that the mutant gives extra elements (chi2 and w_k)
  input logic [1:0]  lane1_issue_valid,
  input logic [47:0] chi2_1,
  input logic [17:0] w_k_1
);

  int    probe_file = 0;
  string probe_path;

  initial begin
    if ($value$plusargs("probe_trace=%s", probe_path)) begin
      probe_file = $fopen(probe_path, "w");
      if (probe_file == 0) $fatal(1, "mutant_probes: cannot open %s", probe_path);
      $fdisplay(probe_file, "# columns cfg_write:1 cfg_write_pin:4 lane_operand_valid:2 lane_product_valid:2 lane_accumulator0:40 lane_accumulator1:40 request_seen:1 store_busy0:1 stat_busy1:1 hold_count0:3 c_value10:18 lane1_issue_valid:2 chi2_1:48 w_k_1:18");
    end
  end

  task automatic sample(input string event_name);
    if (probe_file != 0)
      $fdisplay(probe_file, "%0.3f %s %b %b %b %b %h %h %b %b %b %b %h %b %h %h", $realtime, event_name, cfg_write,
                cfg_write_pin, lane_operand_valid, lane_product_valid, lane_accumulator0, lane_accumulator1,
                request_seen, store_busy0, stat_busy1, hold_count0, c_value10, lane1_issue_valid, chi2_1, w_k_1);
  endtask

  always @(negedge clk_fit) sample("fit");
  always @(negedge clk_apb) sample("apb");
  always @(negedge clk_scan_top) sample("top");
  always @(negedge clk_scan_p0) sample("p0");
  always @(negedge clk_scan_p1) sample("p1");
  always @(negedge clk_scan_p2) sample("p2");
  always @(negedge clk_scan_p3) sample("p3");
  always @(posedge rst_fit_n) sample("release");

  final begin
    if (probe_file != 0) begin
      $fdisplay(probe_file, "END %0.3f", $realtime);
      $fclose(probe_file);
    end
  end

endmodule

bind gafftopsail mutant_probes u_mutant_probes (
  .clk_fit            (clk_fit),
  .clk_apb            (clk_apb),
  .clk_scan_top       (clk_scan_top),
  .clk_scan_p0        (clk_scan_p0),
  .clk_scan_p1        (clk_scan_p1),
  .clk_scan_p2        (clk_scan_p2),
  .clk_scan_p3        (clk_scan_p3),
  .rst_fit_n          (rst_fit_n),
  .cfg_write          (u_config_regs.cfg_write),
  .cfg_write_pin      ({u_part3.cfg_write_pin, u_part2.cfg_write_pin, u_part1.cfg_write_pin, u_part0.cfg_write_pin}),
  .lane_operand_valid (u_part2.u_fit_engine.g_lane[2].u_fit_lane.operand_valid),
  .lane_product_valid (u_part2.u_fit_engine.g_lane[2].u_fit_lane.product_valid),
  .lane_accumulator0  (u_part2.u_fit_engine.g_lane[2].u_fit_lane.accumulator[0]),
  .lane_accumulator1  (u_part2.u_fit_engine.g_lane[2].u_fit_lane.accumulator[1]),
  .request_seen       (u_config_regs.request_seen),
  .store_busy0        (u_part0.u_constant_store.busy),
  .stat_busy1         (u_part1.stat_busy),
  .hold_count0        (u_clock_control.recent_count[0]),
  .c_value10          (u_part3.u_fit_engine.c_value[10]),
  .lane1_issue_valid  (u_part1.u_fit_engine.g_lane[1].issue_valid),
  .chi2_1             (u_part1.u_fit_engine.chi2),
  .w_k_1              (u_part1.u_fit_engine.w_k)
);
