// Fitting partition testbench

`timescale 1ns / 1ps

module fit_partition_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_CANDS = 8192;
  localparam logic [127:0] END_MARK = '1;
  localparam int CAND_CREDITS = 256;
  localparam int TRACK_CREDITS = 4;
  localparam int LATENCY_LIMIT = 90;

  // Exact pin-to-pin figures of the fit engine schedule at four lanes, with no read stalls and no
  // back-pressure: the engine's cycles from the take to the track offered, plus the 2 cycles that
  // the partition adds (the pin register in front, from which an empty candidate buffer passes the
  // candidate straight to its prefetch register, and the track's pin register behind)
  localparam int PIN_CYCLES = 2;
  localparam int ALONE_CLEAN = 36;         // "A clean candidate alone ... the track is offered at 36"
  localparam int ALONE_TWO_REJECTIONS = 88; // "88 ... two hits rejected, track offered and taken"
  localparam int MISSING_LAYER_ADDS = 22;  // "one missing-layer removal ... adds 22 cycles to the latency"
  localparam int CLEAN_INTERVAL = 24;      // "Back to back, clean candidates repeat every 24 cycles"
  localparam int REJECTION_ADDS = 28;      // specification: "each rejection adds 28 cycles" to the 24
  localparam int BURST = 10;               // candidates sent back to back
  localparam int BURST_SETTLE = 2;         // the intervals are judged from the third track on
  localparam int CFG_AFTER = 3;            // cycles from the candidate to a read while its words are read

  // A configuration access waits at most 16 cycles for the store and then stalls the engine, plus the pin registers
  localparam int CFG_LIMIT = 24;

  typedef struct packed {
    logic [127:0] data;
    logic [127:0] expect_track;
  } item_t;

  typedef struct packed {
    logic write;
    logic check;
    logic [8:0] address;
    logic [127:0] data;
  } request_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cand_valid = 1'b0;
  logic [127:0] cand_data = '0;
  wire cand_credit;
  wire trk_valid;
  wire [127:0] trk_data;
  logic trk_credit = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [8:0] cfg_addr = '0;
  logic [127:0] cfg_wdata = '0;
  logic [15:0] cfg_thresh = 16'd144;
  logic [16:0] cfg_guard = 17'd16;
  wire cfg_done;
  wire [127:0] cfg_rdata;
  wire stat_busy;
  wire stat_tracks;
  wire [1:0] stat_rejects;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  fit_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_credit(cand_credit),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_credit(trk_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_thresh(cfg_thresh),
    .cfg_guard(cfg_guard),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .stat_busy(stat_busy),
    .stat_tracks(stat_tracks),
    .stat_rejects(stat_rejects),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run settings
  string test_name = "partition";
  string case_root = "tests/cases";
  real clk_period = 8.3166;
  int unsigned rng_state = 32'h6C8E9CF5;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.3166;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, %0.1f ns)", reason, test_name, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic string track_text(input logic [127:0] track);
    return $sformatf("sector %0d status %0d rejected %0d hits %02h chi2 %0d p %0d %0d %0d %0d %0d",
                     track[120:114], track[122:121], track[124:123], track[113:106], track[105:90],
                     $signed(track[17:0]), $signed(track[35:18]), $signed(track[53:36]),
                     $signed(track[71:54]), $signed(track[89:72]));
  endfunction

  function automatic int count_ones(input logic [7:0] bits);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(bits[i]);
    return total;
  endfunction

  // Case files
  logic [11:0] const_addr [MAX_WORDS];
  logic [127:0] const_data [MAX_WORDS];
  logic [127:0] cand_file [MAX_CANDS];
  logic [127:0] expect_file0 [MAX_CANDS];
  logic [127:0] expect_file1 [MAX_CANDS];
  logic [127:0] expect_file2 [MAX_CANDS];
  logic [127:0] expect_file3 [MAX_CANDS];
  logic [31:0] thresh_file [2];
  logic [127:0] cand_expect [MAX_CANDS];
  int word_total = 0;
  int cand_total = 0;
  bit local_used [32];
  logic [127:0] store_image [512];
  bit store_known [512];

  function automatic logic [127:0] expect_line(input int part, input int index);
    case (part)
      0: return expect_file0[index];
      1: return expect_file1[index];
      2: return expect_file2[index];
      default: return expect_file3[index];
    endcase
  endfunction

  task automatic read_set(input string name);
    string folder;
    int next_line [4];
    int part;
    logic [127:0] line;
    logic [8:0] address;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < MAX_WORDS; i++) begin
      const_addr[i] = '1;
      const_data[i] = '1;
    end
    for (int i = 0; i < MAX_CANDS; i++) begin
      cand_file[i] = '1;
      expect_file0[i] = '1;
      expect_file1[i] = '1;
      expect_file2[i] = '1;
      expect_file3[i] = '1;
    end
    thresh_file[0] = '1;
    thresh_file[1] = '1;
    $readmemh({folder, "const_addr.hex"}, const_addr);
    $readmemh({folder, "const_data.hex"}, const_data);
    $readmemh({folder, "cand.hex"}, cand_file);
    $readmemh({folder, "expect_p0.hex"}, expect_file0);
    $readmemh({folder, "expect_p1.hex"}, expect_file1);
    $readmemh({folder, "expect_p2.hex"}, expect_file2);
    $readmemh({folder, "expect_p3.hex"}, expect_file3);
    $readmemh({folder, "thresh.hex"}, thresh_file);

    // count constant words and candidates
    word_total = 0;
    while (word_total < MAX_WORDS - 1 && const_addr[word_total] !== 12'hFFF) begin
      if ($isunknown(const_addr[word_total]) || const_addr[word_total][11]) fail($sformatf("%s: bad constant address on line %0d", name, word_total + 1));
      if (const_data[word_total] === END_MARK || $isunknown(const_data[word_total])) fail($sformatf("%s: const_data.hex is shorter than const_addr.hex", name));
      word_total++;
    end
    if (const_data[word_total] !== '0) fail($sformatf("%s: const_data.hex does not end where const_addr.hex does", name));
    cand_total = 0;
    while (cand_total < MAX_CANDS - 1 && cand_file[cand_total] !== END_MARK) begin
      if ($isunknown(cand_file[cand_total])) fail($sformatf("%s: unreadable candidate on line %0d", name, cand_total + 1));
      cand_total++;
    end
    if (word_total == 0) fail($sformatf("%s: no constant words in %s", name, folder));
    if (cand_total == 0) fail($sformatf("%s: no candidates in %s", name, folder));
    if ($isunknown(thresh_file[0]) || $isunknown(thresh_file[1]) || thresh_file[0] > 32'hFFFF || thresh_file[1] > 32'h1FFFF)
      fail($sformatf("%s: thresh.hex is missing or out of range", name));

    // pair every candidate with its expected track
    for (int k = 0; k < 4; k++) next_line[k] = 0;
    for (int i = 0; i < cand_total; i++) begin
      part = int'(cand_file[i][126:125]);
      line = expect_line(part, next_line[part]);
      if (line === END_MARK || $isunknown(line)) fail($sformatf("%s: expect_p%0d.hex ends before candidate %0d", name, part, i));
      if (line[120:114] !== cand_file[i][126:120]) fail($sformatf("%s: expect_p%0d.hex line %0d is for another sector", name, part, next_line[part] + 1));
      cand_expect[i] = line;
      next_line[part]++;
    end
    for (int k = 0; k < 4; k++)
      if (expect_line(k, next_line[k]) !== END_MARK) fail($sformatf("%s: expect_p%0d.hex has more tracks than candidates", name, k));

    // one partition holds 32 sectors, so the set must fit in one store
    for (int s = 0; s < 32; s++) local_used[s] = 0;
    for (int a = 0; a < 512; a++) store_known[a] = 0;
    for (int i = 0; i < word_total; i++) begin
      address = const_addr[i][8:0];
      if (store_known[address] && store_image[address] !== const_data[i]) fail($sformatf("%s: two sectors share local word %03h", name, address));
      store_image[address] = const_data[i];
      store_known[address] = 1;
      local_used[address[8:4]] = 1;
    end
    for (int i = 0; i < cand_total; i++) local_used[cand_file[i][124:120]] = 1;
    $display("[%0.0f ns] set %s: %0d constant words, %0d candidates, THRESH %0d, GUARD %0d",
             $realtime, name, word_total, cand_total, thresh_file[0], thresh_file[1]);
  endtask

  function automatic item_t set_item(input int index);
    item_t item;
    item.data = cand_file[index];
    item.expect_track = cand_expect[index];
    return item;
  endfunction

  // Candidates with fewer than six layers give a fixed track, whatever the constants and thresholds
  function automatic item_t few_layer_item();
    item_t item;
    logic [7:0] mask;
    logic [6:0] sector;
    sector = 7'(random32());
    mask = 8'(random32());
    while (count_ones(mask) > 5) mask[random_below(8)] = 1'b0;
    item.data = {random32(), random32(), random32(), random32()};
    item.data[127] = 1'b0;
    item.data[126:120] = sector;
    item.data[119:112] = mask;
    item.expect_track = {3'b000, 2'd0, 2'd1, sector, mask, 16'd0, 90'd0};
    return item;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    word = {random32(), random32(), random32(), random32()};
    word[127:126] = 2'b00;
    return word;
  endfunction

  // Link state, kept as the top keeps it
  item_t send_queue [$];
  logic [127:0] score_queue [$];
  int credit_due [$];
  request_t cfg_queue [$];
  request_t cfg_current;
  int cycle = 0;
  int cand_credits = CAND_CREDITS;
  int gap_percent = 0;
  int credit_delay_max = 0;
  bit cfg_pending = 0;
  int cfg_gap_percent = 0;
  int unsigned tracks_received = 0;
  int cand_sent_edge = 0;
  int track_edge = 0;
  int unsigned cfg_done_count = 0;
  bit measure_latency = 0;
  int track_edges [$];

  task automatic check_track(input logic [127:0] track);
    logic [127:0] expected;
    if ($isunknown(track)) fail($sformatf("unknown bits in trk_data %032h", track));
    if (score_queue.size() == 0) begin
      $display("  got      %032h  %s", track, track_text(track));
      fail("track with none expected (duplicate or spurious)");
    end
    expected = score_queue.pop_front();
    if (track !== expected) begin
      $display("  got      %032h  %s", track, track_text(track));
      $display("  expected %032h  %s", expected, track_text(expected));
      fail($sformatf("track mismatch, track %0d since reset", tracks_received));
    end
    tracks_received++;
  endtask

  // The port checks of the interface specification stand in the checker, which samples at each edge
  fit_partition_checker u_port_checker (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_credit(cand_credit),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_credit(trk_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .stat_busy(stat_busy),
    .stat_tracks(stat_tracks),
    .stat_rejects(stat_rejects)
  );

  // Tracks against the model, and the link state that the bench keeps as the top does
  task automatic sample();
    if (rst_n === 1'b1) begin
      if (cand_credit === 1'b1) cand_credits++;
      if (trk_valid === 1'b1) begin
        track_edge = cycle;
        track_edges.push_back(cycle);

        // print the figure before the track is judged
        if (measure_latency) begin
          $display("FIGURE latency_cycles %0d", track_edge - cand_sent_edge);
          measure_latency = 0;
        end
        check_track(trk_data);
        credit_due.push_back(cycle + 1 + random_below(credit_delay_max + 1));
      end
      if (cfg_done === 1'b1) begin
        cfg_pending = 0;
        cfg_done_count++;
      end
    end
  endtask

  task automatic drive();
    item_t item;
    cand_valid = 1'b0;
    cand_data = {random32(), random32(), random32(), random32()};
    if (rst_n === 1'b1 && send_queue.size() > 0 && cand_credits > 0 && random_below(100) >= gap_percent) begin
      item = send_queue.pop_front();
      cand_valid = 1'b1;
      cand_data = item.data;
      cand_credits--;
      score_queue.push_back(item.expect_track);
      cand_sent_edge = cycle + 1;
    end

    trk_credit = 1'b0;
    if (rst_n === 1'b1 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      trk_credit = 1'b1;
    end

    cfg_valid = 1'b0;
    cfg_write = 1'(random32());
    cfg_addr = 9'(random32());
    cfg_wdata = {random32(), random32(), random32(), random32()};
    if (rst_n === 1'b1 && !cfg_pending && cfg_queue.size() > 0 && random_below(100) >= cfg_gap_percent) begin
      cfg_current = cfg_queue.pop_front();
      cfg_valid = 1'b1;
      cfg_write = cfg_current.write;
      cfg_addr = cfg_current.address;
      cfg_wdata = cfg_current.write ? cfg_current.data : cfg_wdata;
      cfg_pending = 1;
    end
  endtask

  initial begin : link
    forever begin
      @(negedge clk);
      sample();
      @(posedge clk);
      cycle++;
      #1.0;
      drive();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic queue_write(input logic [8:0] address, input logic [127:0] word);
    request_t request;
    request.write = 1'b1;
    request.check = 1'b0;
    request.address = address;
    request.data = word;
    cfg_queue.push_back(request);
  endtask

  task automatic queue_read(input logic [8:0] address, input logic [127:0] expected, input bit check = 1);
    request_t request;
    request.write = 1'b0;
    request.check = check;
    request.address = address;
    request.data = expected;
    cfg_queue.push_back(request);
  endtask

  task automatic wait_cfg_idle(input int limit);
    int waited = 0;
    while (cfg_queue.size() > 0 || cfg_pending) begin
      @(posedge clk);
      if (++waited > limit) fail("configuration requests not done");
    end
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (send_queue.size() > 0 || score_queue.size() > 0 || credit_due.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("%s: %0d tracks missing after %0d cycles (%0d candidates unsent)", what, score_queue.size(), limit, send_queue.size()));
    end
  endtask

  // The partition must go idle once it holds nothing, and report its counts (the checker's checks of an
  // idle partition)
  task automatic check_idle(input string what);
    wait_cfg_idle(1000);
    wait_drained(1000, what);
    u_port_checker.after_traffic(what);
  endtask

  task automatic load_store();
    for (int i = 0; i < word_total; i++) queue_write(const_addr[i][8:0], const_data[i]);
    queue_read(const_addr[0][8:0], const_data[0]);
    queue_read(const_addr[word_total - 1][8:0], const_data[word_total - 1]);
    wait_cfg_idle(word_total * (CFG_LIMIT + 4) + 100);
    $display("[%0.0f ns] %0d constant words loaded", $realtime, word_total);
  endtask

  task automatic prepare(input string name);
    read_set(name);
    cfg_thresh = thresh_file[0][15:0];
    cfg_guard = thresh_file[1][16:0];
    load_store();
  endtask

  task automatic clear_link();
    send_queue.delete();
    score_queue.delete();
    credit_due.delete();
    cfg_queue.delete();
    cand_credits = CAND_CREDITS;
    cfg_pending = 0;
    tracks_received = 0;
  endtask

  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    clear_link();
    wait_cycles(10);
    #0.5;
    rst_n = 1'b1;
    wait_cycles(10);
  endtask

  // Wait until the partition holds nothing, so that the next candidate finds it idle
  task automatic wait_quiet();
    int waited = 0;
    while (stat_busy !== 1'b0 || send_queue.size() > 0 || cfg_pending || cfg_queue.size() > 0) begin
      @(posedge clk);
      if (++waited > 1000) fail("the partition does not go idle");
    end
    wait_cycles(8);
  endtask

  // First candidate of the set with this many layers whose track is fitted (status 0) with this many
  // rejections, skipping the first skip of them; a clean one also has its chi2 below the bound, so that it
  // runs no pull test
  function automatic int find_candidate(input int layers, input int rejections, input bit clean, input int skip = 0);
    for (int i = 0; i < cand_total; i++) begin
      if (count_ones(cand_file[i][119:112]) == layers && cand_expect[i][122:121] == 2'd0
          && cand_expect[i][124:123] == 2'(rejections)
          && (!clean || cand_expect[i][105:90] < 16'(thresh_file[0]))) begin
        if (skip == 0) return i;
        skip--;
      end
    end
    return -1;
  endfunction

  // Send one candidate to the idle partition, optionally with a configuration read cfg_after cycles behind
  // it at the pins, and check its pin-to-pin latency against the schedule
  task automatic lone_candidate(input int index, input int expected, input string what, input int cfg_after = 0);
    int latency;
    if (index < 0) fail($sformatf("the partition set has no candidate for the %s", what));
    wait_quiet();
    $display("[%0.0f ns] %s, candidate %0d: %s", $realtime, what, index, track_text(cand_expect[index]));
    send_queue.push_back(set_item(index));
    if (cfg_after > 0) begin
      #2.0;
      if (cand_valid !== 1'b1) fail("the lone candidate was not sent at once");
      repeat (cfg_after) @(posedge clk);
      #0.5;
      queue_read(const_addr[0][8:0], const_data[0]);
    end
    wait_drained(500, what);
    latency = track_edge - cand_sent_edge;
    if (latency != expected) fail($sformatf("%s: latency %0d cycles, the schedule gives %0d", what, latency, expected));
  endtask

  // Send BURST fitted eight-layer candidates with this many rejections back to back to the idle partition,
  // and judge the intervals of their tracks from the third track on: equal to the interval, or at most it
  task automatic burst(input int rejections, input int interval, input bit exact, input string what);
    int index;
    int gap;
    int chosen [$];
    for (int n = 0; chosen.size() < BURST; n++) begin
      index = find_candidate(8, rejections, rejections == 0, n);
      if (index < 0) fail($sformatf("the partition set has fewer than %0d candidates for %s", BURST, what));
      chosen.push_back(index);
    end
    wait_quiet();
    track_edges.delete();
    foreach (chosen[n]) send_queue.push_back(set_item(chosen[n]));
    wait_drained(BURST * 200, what);
    $write("[%0.0f ns] %s, cycles between tracks:", $realtime, what);
    for (int n = 1; n < BURST; n++) $write(" %0d", track_edges[n] - track_edges[n - 1]);
    $display("");
    for (int n = BURST_SETTLE + 1; n < BURST; n++) begin
      gap = track_edges[n] - track_edges[n - 1];
      if (exact && gap != interval)
        fail($sformatf("%s: tracks %0d and %0d are %0d cycles apart, the schedule gives %0d", what, n - 1, n, gap, interval));
      if (!exact && gap > interval)
        fail($sformatf("%s: tracks %0d and %0d are %0d cycles apart, the limit is %0d", what, n - 1, n, gap, interval));
    end
  endtask

  task automatic run_latency();
    int index;
    int latency;
    prepare("partition");
    index = -1;
    for (int i = 0; i < cand_total && index < 0; i++)
      if (cand_file[i][119:112] == 8'hFF && cand_expect[i][124:123] == 2'd2) index = i;
    if (index < 0) fail("the partition set has no eight-layer candidate with two rejections");
    wait_cycles(20);
    $display("[%0.0f ns] candidate %0d: %s", $realtime, index, track_text(cand_expect[index]));
    measure_latency = 1;
    send_queue.push_back(set_item(index));
    wait_drained(500, "latency");
    latency = track_edge - cand_sent_edge;
    if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over the %0d-cycle limit", latency, LATENCY_LIMIT));
    if (latency != ALONE_TWO_REJECTIONS + PIN_CYCLES)
      fail($sformatf("latency %0d cycles, the schedule gives %0d", latency, ALONE_TWO_REJECTIONS + PIN_CYCLES));

    // other lone candidates of the schedule, one with a configuration read while its words are read,
    // which must find a free cycle of the constant store without holding off the engine
    lone_candidate(find_candidate(8, 0, 1), ALONE_CLEAN + PIN_CYCLES, "clean eight-layer candidate alone");
    lone_candidate(find_candidate(7, 0, 1), ALONE_CLEAN + MISSING_LAYER_ADDS + PIN_CYCLES,
                   "clean candidate with one missing layer alone");
    lone_candidate(find_candidate(8, 0, 1, 1), ALONE_CLEAN + PIN_CYCLES,
                   "clean eight-layer candidate alone with a configuration read", CFG_AFTER);

    // eight-layer candidates back to back: clean ones repeat every 24 cycles once the engine is full, and
    // those with one rejection within the 24 + 28 cycles that the partition may hold each
    burst(0, CLEAN_INTERVAL, 1, "clean eight-layer candidates back to back");
    burst(1, CLEAN_INTERVAL + REJECTION_ADDS, 0, "eight-layer candidates with one rejection back to back");
    check_idle("latency");
  endtask

  task automatic run_partition();
    prepare("partition");
    credit_delay_max = 40;
    gap_percent = 20;
    cfg_gap_percent = 90;
    for (int i = 0; i < cand_total; i++) begin
      send_queue.push_back(set_item(i));

      // bursts of quick candidates press on the four merger credits
      if (i % 50 == 25)
        repeat (12) send_queue.push_back(few_layer_item());
    end
    for (int n = 0; n < 60; n++) begin
      int line;
      line = random_below(word_total);
      queue_read(const_addr[line][8:0], const_data[line]);
    end
    wait_drained(cand_total * 120 + 2000, "partition");

    // the same set again with a credit returned at once
    credit_delay_max = 0;
    gap_percent = 0;
    for (int i = 0; i < cand_total; i++) send_queue.push_back(set_item(i));
    wait_drained(cand_total * 100 + 2000, "partition at full rate");
    check_idle("partition");
    $display("[%0.0f ns] partition: %0d tracks checked, %0d configuration reads", $realtime, tracks_received, cfg_done_count);
  endtask

  // The pull probes at full rate: each rejects other hits when one contender's log value is off
  task automatic run_pull();
    prepare("pull");
    for (int i = 0; i < cand_total; i++) send_queue.push_back(set_item(i));
    wait_drained(cand_total * 150 + 2000, "pull");
    check_idle("pull");
    $display("[%0.0f ns] pull: %0d tracks checked", $realtime, tracks_received);
  endtask

  task automatic run_cfg();
    logic [8:0] address;
    logic [127:0] word;
    int line;
    int spare [$];
    prepare("partition");
    for (int s = 0; s < 32; s++)
      if (!local_used[s]) spare.push_back(s);
    if (spare.size() == 0) fail("the partition set leaves no local sector unused");
    credit_delay_max = 4;
    cfg_gap_percent = 0;

    // back-to-back requests against a busy engine
    for (int i = 0; i < cand_total; i++) send_queue.push_back(set_item(i));
    for (int n = 0; n < 400; n++) begin
      case (random_below(3))
        0: begin
          line = random_below(word_total);
          queue_write(const_addr[line][8:0], const_data[line]);
        end
        1: begin
          line = random_below(word_total);
          queue_read(const_addr[line][8:0], const_data[line]);
        end
        default: begin
          address = {5'(spare[random_below(spare.size())]), 4'(random32())};
          word = random_word();
          queue_write(address, word);
          queue_read(address, word);
        end
      endcase
    end
    wait_drained(cand_total * 150 + 4000, "cfg");
    wait_cfg_idle(20000);
    check_idle("cfg");
    $display("[%0.0f ns] cfg: %0d tracks checked, %0d requests, longest wait %0d cycles", $realtime, tracks_received, cfg_done_count, u_port_checker.cfg_worst_wait);
  endtask

  // Assert mid-cycle, release just after an edge as the top's synchronizer does
  task automatic reset_partition();
    @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    clear_link();
    wait_cycles(6);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic run_reset();
    int line;
    prepare("partition");
    credit_delay_max = 10;

    // reset with candidates, tracks and a configuration write in flight
    for (int i = 0; i < cand_total / 2; i++) send_queue.push_back(set_item(i));
    wait_cycles(300);
    line = random_below(word_total);
    queue_write(const_addr[line][8:0], const_data[line]);
    wait_cycles(1);
    $display("[%0.0f ns] reset in mid-traffic", $realtime);
    reset_partition();

    // the first cycle after the release carries a candidate and a read
    send_queue.push_back(few_layer_item());
    queue_read(const_addr[0][8:0], const_data[0]);
    wait_drained(500, "first candidate after the reset");

    // the store kept its contents, so the set fits again without a reload
    for (int i = 0; i < cand_total; i++) send_queue.push_back(set_item(i));
    wait_cycles(200);
    $display("[%0.0f ns] second reset", $realtime);
    reset_partition();
    for (int i = cand_total / 2; i < cand_total; i++) send_queue.push_back(set_item(i));
    wait_drained(cand_total * 100 + 2000, "traffic after the reset");
    for (int i = 0; i < word_total; i += 7) queue_read(const_addr[i][8:0], const_data[i]);
    check_idle("reset");
    $display("[%0.0f ns] reset: %0d tracks checked since the last reset", $realtime, tracks_received);
  endtask

  initial begin : main
    int unsigned seed;
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) rng_state = seed * 32'h9E3779B9 + 1;
    limit = 2.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit));
      end
    join_none
    $display("[%0.0f ns] test %s, clk period %0.4f ns, cases from %s", $realtime, test_name, clk_period, case_root);
    power_up();
    case (test_name)
      "latency": run_latency();
      "partition": run_partition();
      "cfg": run_cfg();
      "pull": run_pull();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
