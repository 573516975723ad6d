// Fit engine testbench

module fit_engine_tb;

  parameter int LANES = 4;

  localparam int MAX_ENTRIES = 4096;
  localparam int WATCHDOG = 2000;

  // Modes: 0 random gaps and stalls, 1 one candidate at a time, 2 back to back
  int    mode;
  int    stall_percent;
  int    ready_percent;
  int    corrupt;
  int    limit;
  int    seed;
  string cases;

  logic         clk;
  logic         rst_n;
  logic         cand_valid;
  logic [127:0] cand_data;
  logic         cand_take;
  logic         const_rd_en;
  logic [8:0]   const_rd_addr;
  logic         const_rd_ready;
  logic         const_rd_valid;
  logic [127:0] const_rd_data;
  logic [15:0]  thresh;
  logic [16:0]  guard;
  logic         trk_valid;
  logic [127:0] trk_data;
  logic         trk_ready;
  logic         busy;

  // Case files
  logic [11:0]  file_address [MAX_ENTRIES];
  logic [127:0] file_word [MAX_ENTRIES];
  logic [127:0] file_candidate [MAX_ENTRIES];
  logic [127:0] file_track [MAX_ENTRIES];
  logic [19:0]  file_threshold [2];

  // Work of one partition
  logic [127:0] store [512];
  logic [127:0] candidate [MAX_ENTRIES];
  logic [127:0] expected [MAX_ENTRIES];
  int           count;
  int           sent;
  int           checked;
  int           errors;
  int           total_errors;
  int           total_tracks;
  int           partition_errors;
  int           partition_tracks;
  longint       cycle;
  longint       take_cycle [MAX_ENTRIES];
  longint       track_cycle [MAX_ENTRIES];
  logic         take_seen;
  logic         track_seen;

  // Figures over the whole run
  longint       latency_sum [3];
  int           latency_count [3];
  longint       latency_max [3];
  longint       missing_sum;
  int           missing_count;
  longint       clean_gap_sum;
  int           clean_gap_count;
  longint       gap_sum;
  int           gap_count;

  // Constant store model: a request accepted in cycle t returns in cycle t + 3
  logic         pipe_valid [2];
  logic [8:0]   pipe_address [2];

  fit_engine #(
    .LANES (LANES)
  ) u_fit_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_take      (cand_take),
    .const_rd_en    (const_rd_en),
    .const_rd_addr  (const_rd_addr),
    .const_rd_ready (const_rd_ready),
    .const_rd_valid (const_rd_valid),
    .const_rd_data  (const_rd_data),
    .thresh         (thresh),
    .guard          (guard),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_ready      (trk_ready),
    .busy           (busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    pipe_valid[0] <= const_rd_en && const_rd_ready;
    pipe_address[0] <= const_rd_addr;
    pipe_valid[1] <= pipe_valid[0];
    pipe_address[1] <= pipe_address[0];
    const_rd_valid <= pipe_valid[1];
    const_rd_data <= pipe_valid[1] ? store[pipe_address[1]] : 128'hx;
    if (stall_percent > 0) begin
      const_rd_ready <= ($urandom_range(99) >= stall_percent);
    end else begin
      const_rd_ready <= 1'b1;
    end
  end

  // Note the cycle of each take
  always @(posedge clk) begin
    take_seen <= cand_take;
    if (cand_take) begin
      take_cycle[sent] = cycle;
      sent = sent + 1;
    end
  end

  // Note the first cycle of each offered track, then check it when taken
  always @(posedge clk) begin
    if (ready_percent < 100) begin
      trk_ready <= ($urandom_range(99) < ready_percent);
    end else begin
      trk_ready <= 1'b1;
    end
    if (!rst_n) begin
      track_seen <= 1'b0;
    end else begin
      if (trk_valid && !track_seen) begin
        track_cycle[checked] = cycle;
      end
      track_seen <= trk_valid && !trk_ready;
      if (trk_valid && trk_ready) begin
        if (checked >= count) begin
          $display("FAIL: track %032h with no candidate left", trk_data);
          errors = errors + 1;
        end else begin
          if (trk_data !== expected[checked]) begin
            errors = errors + 1;
            if (errors <= 5) begin
              $display("FAIL: track %0d: got %032h, expected %032h", checked, trk_data, expected[checked]);
            end
          end
          checked = checked + 1;
        end
      end
    end
  end

  function automatic int layers(logic [7:0] mask);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + int'(mask[bit_index]);
    end
    return total;
  endfunction

  function automatic logic clean(logic [127:0] track);
    return track[113:106] == 8'hFF && track[124:121] == 4'd0;
  endfunction

  function automatic string average(longint sum, int samples);
    if (samples == 0) begin
      return "-";
    end
    return $sformatf("%0.1f", real'(sum) / real'(samples));
  endfunction

  // Run every candidate of one partition
  task automatic run_partition(input int partition, output int partition_errors, output int partition_tracks);
    int entry;
    int previous;
    int waited;

    // Constants and candidates of this partition
    for (int word = 0; word < 512; word++) begin
      store[word] = '0;
    end
    entry = 0;
    while (entry < MAX_ENTRIES && file_address[entry] !== 12'hFFF) begin
      if (file_address[entry][10:9] == 2'(partition)) begin
        store[file_address[entry][8:0]] = file_word[entry];
      end
      entry = entry + 1;
    end
    count = 0;
    entry = 0;
    while (entry < MAX_ENTRIES && file_candidate[entry] !== {128{1'b1}} && count < limit) begin
      if (file_candidate[entry][126:125] == 2'(partition)) begin
        candidate[count] = file_candidate[entry];
        expected[count] = file_track[count];
        count = count + 1;
      end
      entry = entry + 1;
    end
    partition_errors = 0;
    partition_tracks = 0;
    if (count == 0) begin
      return;
    end

    // Corrupt one expected track on request
    if (corrupt >= 0 && corrupt < count) begin
      expected[corrupt][0] = !expected[corrupt][0];
      $display("expected track %0d of partition %0d corrupted on purpose", corrupt, partition);
      corrupt = -1;
    end

    rst_n = 1'b0;
    cand_valid = 1'b0;
    sent = 0;
    checked = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    $display("partition %0d: %0d candidates", partition, count);
    waited = 0;
    previous = -1;
    while (checked < count) begin
      @(posedge clk);
      #1;
      if (cand_valid && take_seen) begin
        cand_valid = 1'b0;
      end
      if (!cand_valid && sent < count && (mode != 1 || checked == sent)
          && (mode != 0 || $urandom_range(3) != 0)) begin
        cand_data = candidate[sent];
        cand_valid = 1'b1;
      end
      waited = (checked == previous) ? waited + 1 : 0;
      previous = checked;
      if (waited > WATCHDOG) begin
        $display("FAIL: no track for %0d cycles, %0d of %0d checked", WATCHDOG, checked, count);
        errors = errors + 1;
        break;
      end
    end
    repeat (5) @(posedge clk);
    if (busy) begin
      $display("FAIL: engine busy after the last track");
      errors = errors + 1;
    end

    // Latency by rejections for eight-layer tracks, and take intervals
    for (int n = 0; n < checked; n++) begin
      if (layers(candidate[n][119:112]) == 8 && expected[n][122:121] == 2'd0) begin
        latency_sum[expected[n][124:123]] += track_cycle[n] - take_cycle[n];
        latency_count[expected[n][124:123]] += 1;
        if (track_cycle[n] - take_cycle[n] > latency_max[expected[n][124:123]]) begin
          latency_max[expected[n][124:123]] = track_cycle[n] - take_cycle[n];
        end
      end
      if (layers(candidate[n][119:112]) == 7 && expected[n][124:121] == 4'd0) begin
        missing_sum += track_cycle[n] - take_cycle[n];
        missing_count += 1;
      end
      if (n > 0) begin
        gap_sum += take_cycle[n] - take_cycle[n-1];
        gap_count += 1;
        if (clean(expected[n]) && clean(expected[n-1])) begin
          clean_gap_sum += take_cycle[n] - take_cycle[n-1];
          clean_gap_count += 1;
        end
      end
    end
    $display("partition %0d: %0d tracks checked, %0d errors", partition, checked, errors);
    partition_errors = errors;
    partition_tracks = checked;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("FAIL: no +cases=DIRECTORY");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = -1;
    if (!$value$plusargs("limit=%d", limit)) limit = MAX_ENTRIES;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      file_address[entry] = 12'hFFF;
      file_candidate[entry] = {128{1'b1}};
    end
    $readmemh({cases, "/const_addr.hex"}, file_address);
    $readmemh({cases, "/const_data.hex"}, file_word);
    $readmemh({cases, "/cand.hex"}, file_candidate);
    $readmemh({cases, "/thresh.hex"}, file_threshold);
    if (file_address[0] === 12'hFFF || file_candidate[0] === {128{1'b1}}) begin
      $display("FAIL: case set %s is empty or missing", cases);
      $display("BENCH FAIL");
      $finish;
    end
    thresh = file_threshold[0][15:0];
    guard = file_threshold[1][16:0];

    $display("set %s, %0d lanes, mode %0d, stall %0d%%, ready %0d%%", cases, LANES, mode,
             stall_percent, ready_percent);
    cycle = 0;
    total_errors = 0;
    total_tracks = 0;
    gap_sum = 0;
    gap_count = 0;
    clean_gap_sum = 0;
    clean_gap_count = 0;
    missing_sum = 0;
    missing_count = 0;
    for (int rejections = 0; rejections < 3; rejections++) begin
      latency_sum[rejections] = 0;
      latency_count[rejections] = 0;
      latency_max[rejections] = 0;
    end
    const_rd_ready = 1'b1;
    trk_ready = 1'b1;
    for (int partition = 0; partition < 4; partition++) begin
      for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
        file_track[entry] = {128{1'b1}};
      end
      $readmemh({cases, $sformatf("/expect_p%0d.hex", partition)}, file_track);
      run_partition(partition, partition_errors, partition_tracks);
      total_errors = total_errors + partition_errors;
      total_tracks = total_tracks + partition_tracks;
    end

    if (mode == 1) begin
      for (int rejections = 0; rejections < 3; rejections++) begin
        $display("FIGURE latency_rejected_%0d mean %s max %0d over %0d tracks", rejections,
                 average(latency_sum[rejections], latency_count[rejections]),
                 latency_max[rejections], latency_count[rejections]);
      end
      $display("FIGURE latency_missing_1 mean %s over %0d tracks", average(missing_sum, missing_count),
               missing_count);
    end
    if (mode == 2) begin
      $display("FIGURE take_interval_clean mean %s over %0d pairs", average(clean_gap_sum, clean_gap_count),
               clean_gap_count);
      $display("FIGURE take_interval_all mean %s over %0d pairs", average(gap_sum, gap_count), gap_count);
    end
    if (total_errors == 0 && total_tracks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors over %0d tracks", total_errors, total_tracks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
