// Port checks of one fitting partition, from the interface specification

`timescale 1ns / 1ps

module fit_partition_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         cand_valid,
  input logic         cand_credit,
  input logic         trk_valid,
  input logic [127:0] trk_data,
  input logic         trk_credit,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [8:0]   cfg_addr,
  input logic [127:0] cfg_wdata,
  input logic         cfg_done,
  input logic [127:0] cfg_rdata,
  input logic         stat_busy,
  input logic         stat_tracks,
  input logic [1:0]   stat_rejects
);

  localparam int CAND_CREDITS = 256;
  localparam int TRACK_CREDITS = 4;

  // A configuration access waits at most 16 cycles for the store and then stalls the engine, plus the pin registers
  localparam int CFG_LIMIT = 24;

  localparam int IDLE_LIMIT = 50;

  string test_name = "";
  string where = "";
  string path = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    path = $sformatf("%m");
    where = path;
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") begin
        where = path.substr(0, i - 1);
        break;
      end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (test %s, %0.1f ns)", where, reason, test_name, $realtime);
    $error("%s: %s", where, reason);
    $finish;
  endtask

  // Link state, as the top or the bench keeps it
  bit armed = 0;
  int reset_edges = 0;
  bit reset_since_sample = 0;
  bit previous_busy = 0;
  longint edge_count = 0;
  int cands_out = 0;
  int track_credits_used = 0;
  bit cfg_pending = 0;
  longint cfg_start = 0;
  logic cfg_current_write = 1'b0;
  logic [8:0] cfg_current_addr = '0;
  logic [127:0] cfg_current_data = '0;
  int cfg_worst_wait = 0;
  int unsigned cfg_done_count = 0;
  logic [127:0] store_image [512];
  bit store_known [512];
  int unsigned tracks_sent = 0;
  int unsigned rejects_sent = 0;
  int unsigned stat_track_count = 0;
  int unsigned stat_reject_count = 0;

  // A reset empties the link; a write that it cuts short may or may not have been done. The
  // checks start with the first reset, seen as it falls or, if rst_n starts low, at the first
  // edge; tb/run.sh looks for the line that says so.
  task automatic link_reset();
    if (!armed) $display("checker: %s judges the ports of %s from %0.1f ns", path, where, $realtime);
    armed = 1;
    reset_since_sample = 1;
    if (cfg_pending && cfg_current_write) store_known[cfg_current_addr] = 0;
    cfg_pending = 0;
    cands_out = 0;
    track_credits_used = 0;
    tracks_sent = 0;
    rejects_sent = 0;
    stat_track_count = 0;
    stat_reject_count = 0;
  endtask

  always @(negedge rst_n) link_reset();

  // The values of the cycle that this edge ends
  task automatic sample(input longint cycle);
    bit pulse;
    bit judged;

    // rst_n is synchronous to the partition, so outputs are judged from the first edge in reset on
    judged = armed && (rst_n === 1'b1 || reset_edges > 0);
    if (judged) begin
      if ($isunknown({cand_credit, trk_valid, cfg_done, stat_busy, stat_tracks})) fail("unknown value on a partition control output");
      if (stat_tracks === 1'b1 && $isunknown(stat_rejects)) fail("stat_rejects unknown with stat_tracks");
    end
    pulse = cand_credit === 1'b1 || trk_valid === 1'b1 || cfg_done === 1'b1 || stat_tracks === 1'b1;
    if (judged && rst_n === 1'b0 && pulse) fail("partition output pulse during the reset");
    if (armed && rst_n === 1'b1 && pulse && !previous_busy && !reset_since_sample) fail("pulse without stat_busy in the cycle before");

    // credits and pulses
    if (armed && rst_n === 1'b1) begin
      if (cand_credit === 1'b1) begin
        if (cands_out == 0) fail("more candidate credits returned than candidates sent");
        cands_out--;
      end
      if (trk_valid === 1'b1) begin
        if (track_credits_used >= TRACK_CREDITS) fail("track sent with no merger credit left");
        track_credits_used++;
        tracks_sent++;
        rejects_sent += int'(trk_data[124:123]);
      end
      if (cfg_done === 1'b1) begin
        if (!cfg_pending) fail("cfg_done with no request outstanding");
        cfg_pending = 0;
        cfg_done_count++;
        if (int'(cycle - cfg_start) > cfg_worst_wait) cfg_worst_wait = int'(cycle - cfg_start);
        if (cfg_current_write) begin
          store_image[cfg_current_addr] = cfg_current_data;
          store_known[cfg_current_addr] = 1;
        end
        else if (store_known[cfg_current_addr] && cfg_rdata !== store_image[cfg_current_addr])
          fail($sformatf("cfg read of %03h gave %032h, expected %032h", cfg_current_addr, cfg_rdata, store_image[cfg_current_addr]));
      end
      if (stat_tracks === 1'b1) begin
        stat_track_count++;
        stat_reject_count += int'(stat_rejects);
      end
      if (cfg_pending && cycle - cfg_start > CFG_LIMIT)
        fail($sformatf("cfg %s of %03h not done %0d cycles after the request", cfg_current_write ? "write" : "read", cfg_current_addr, CFG_LIMIT));
    end

    // transfers that this edge completes
    if (armed && rst_n === 1'b1) begin
      if (cand_valid === 1'b1) cands_out++;
      if (trk_credit === 1'b1) track_credits_used--;
      if (cfg_valid === 1'b1) begin
        cfg_pending = 1;
        cfg_start = cycle + 1;
        cfg_current_write = cfg_write;
        cfg_current_addr = cfg_addr;
        cfg_current_data = cfg_wdata;
      end
    end
    previous_busy = stat_busy === 1'b1;
    reset_since_sample = 0;
  endtask

  always @(posedge clk) begin
    if (!armed && rst_n !== 1'b1) link_reset();
    sample(edge_count);
    edge_count++;
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
  end

  // The partition must go idle once it holds nothing, and its counts must match the tracks
  task automatic after_traffic(input string what);
    int waited = 0;
    while (stat_busy !== 1'b0) begin
      @(posedge clk);
      if (++waited > IDLE_LIMIT) fail($sformatf("%s: stat_busy still high %0d cycles after the last track", what, IDLE_LIMIT));
    end
    repeat (4) @(posedge clk);
    if (cands_out != 0) fail($sformatf("%s: %0d candidate credits back, expected %0d", what, CAND_CREDITS - cands_out, CAND_CREDITS));
    if (stat_track_count != tracks_sent) fail($sformatf("%s: stat_tracks counted %0d tracks, %0d arrived", what, stat_track_count, tracks_sent));
    if (stat_reject_count != rejects_sent) fail($sformatf("%s: stat_rejects summed to %0d, the tracks hold %0d", what, stat_reject_count, rejects_sent));
  endtask

endmodule
