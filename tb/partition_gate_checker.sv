// Partition clock gating, judged at the partitions' clock pins

`timescale 1ns / 1ps

module partition_gate_checker (
  input logic       clk_fit,
  input logic       test_mode,
  input logic       cand_valid,
  input logic       cand_ready,
  input logic [1:0] cand_part,
  input logic [3:0] part_clk,
  input logic [3:0] part_rst_n,
  input logic [3:0] part_cand_valid,
  input logic [3:0] part_trk_credit,
  input logic [3:0] part_cfg_valid,
  input logic [3:0] part_cand_credit,
  input logic [3:0] part_trk_valid,
  input logic [3:0] part_cfg_done,
  input logic [3:0] part_stat_tracks,
  input logic [3:0] part_stat_busy
);

  localparam int HOLD_EDGES = 4;

  string test_name = "";
  string path = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    path = $sformatf("%m");
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (test %s, %0.1f ns)", path, reason, test_name, $realtime);
    $error("%s: %s", path, reason);
    $finish;
  endtask

  bit armed = 0;
  bit judging = 0;
  longint cycle = 0;
  int edges [4] = '{0, 0, 0, 0};
  bit expect_edge [4];
  string expect_term [4];
  bit reset_in_low [4];
  bit previous_busy [4];
  int taken [4];
  int presented [4];
  bit config_waiting [4];
  bit previous_done [4];
  longint last_transfer [4];
  longint last_reset [4] = '{-100, -100, -100, -100};

  // The checks start with the first reset of a partition, seen as it falls or, if it starts
  // low, at the first falling edge of clk_fit; tb/run.sh looks for the line that says so.
  function automatic void arm();
    if (!armed) $display("checker: %s judges the partitions' clock gates from %0.1f ns", path, $realtime);
    armed = 1;
  endfunction

  function automatic void clear(input int k);
    taken[k] = 0;
    presented[k] = 0;
    config_waiting[k] = 0;
    previous_done[k] = 0;
    previous_busy[k] = 0;
    last_transfer[k] = -100;
  endfunction

  initial for (int k = 0; k < 4; k++) clear(k);

  for (genvar k = 0; k < 4; k++) begin : g_part
    always @(posedge part_clk[k]) edges[k]++;
    always @(negedge part_rst_n[k]) begin
      arm();
      clear(k);
    end
  end

  // A reset asserted after the falling edge keeps the gate's latch open for the coming edge
  always @(posedge clk_fit) begin
    for (int k = 0; k < 4; k++) reset_in_low[k] = part_rst_n[k] !== 1'b1;
  end

  always @(negedge clk_fit) begin
    bit busy;
    bit present;
    bit held;
    bit transfer;
    bit in_reset;
    cycle++;

    // the edge since the last falling edge
    if (judging && test_mode === 1'b0) begin
      for (int k = 0; k < 4; k++) begin
        if (reset_in_low[k] && !expect_edge[k]) begin
          expect_edge[k] = 1;
          expect_term[k] = "reset";
        end
        if (edges[k] > 1) fail($sformatf("partition %0d's clock rose %0d times in one cycle of clk_fit", k, edges[k]));
        if (edges[k] == 1 && !expect_edge[k])
          fail($sformatf("partition %0d's clock ran at an edge for which no term of the enable list held", k));
        if (edges[k] == 0 && expect_edge[k])
          fail($sformatf("partition %0d's clock stood still at an edge that the %s term covers", k, expect_term[k]));
      end
    end
    for (int k = 0; k < 4; k++) edges[k] = 0;

    // the terms of this cycle, for the coming edge
    judging = armed && test_mode === 1'b0;
    for (int k = 0; k < 4; k++) begin
      in_reset = part_rst_n[k] !== 1'b1;
      if (in_reset) begin
        arm();
        clear(k);
        last_reset[k] = cycle;
      end
      busy = previous_busy[k];
      present = part_cand_valid[k] === 1'b1 || part_trk_credit[k] === 1'b1 || part_cfg_valid[k] === 1'b1;
      if (part_cand_valid[k] === 1'b1) presented[k]++;
      held = taken[k] > presented[k];
      config_waiting[k] = !in_reset && (part_cfg_valid[k] === 1'b1 || (config_waiting[k] && !previous_done[k]));
      transfer = cycle - last_transfer[k] <= HOLD_EDGES;
      expect_edge[k] = 1;
      if (in_reset || cycle - last_reset[k] <= HOLD_EDGES) expect_term[k] = "reset";
      else if (busy) expect_term[k] = "busy";
      else if (present) expect_term[k] = "presented";
      else if (held) expect_term[k] = "held";
      else if (config_waiting[k]) expect_term[k] = "config";
      else if (transfer) expect_term[k] = "transfer";
      else expect_edge[k] = 0;

      // what later cycles see of this one
      if (!in_reset) begin
        if (present || part_cand_credit[k] === 1'b1 || part_trk_valid[k] === 1'b1 || part_cfg_done[k] === 1'b1
            || part_stat_tracks[k] === 1'b1) last_transfer[k] = cycle;
        previous_busy[k] = part_stat_busy[k] === 1'b1;
        previous_done[k] = part_cfg_done[k] === 1'b1;
        if (cand_valid === 1'b1 && cand_ready === 1'b1 && int'(cand_part) == k) taken[k]++;
      end
    end
  end

endmodule
