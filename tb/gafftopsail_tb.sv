// Gafftopsail-TF block testbench

`timescale 1ns / 1ps

module gafftopsail_tb;

  localparam int LANES = 4;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_CANDS = 8192;
  localparam logic [127:0] END_MARK = '1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h010;
  localparam logic [11:0] ADDR_GUARD = 12'h014;
  localparam logic [11:0] ADDR_PART_BUSY = 12'h018;
  localparam logic [11:0] ADDR_CAND_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_TRK_COUNT = 12'h020;
  localparam logic [11:0] ADDR_REJ_COUNT = 12'h024;
  localparam logic [11:0] ADDR_CONST_DATA0 = 12'h040;
  localparam logic [11:0] ADDR_CONST_ADDR = 12'h050;
  localparam logic [11:0] ADDR_CONST_CMD = 12'h054;
  localparam logic [11:0] ADDR_CONST_RDATA0 = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h47544601;
  localparam logic [15:0] THRESH_RESET = 16'd144;
  localparam logic [16:0] GUARD_RESET = 17'd16;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [127:0] expect_track;
  } item_t;

  // Ports
  logic clk_fit = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_scan_top = 1'b0;
  logic clk_scan_p0 = 1'b0;
  logic clk_scan_p1 = 1'b0;
  logic clk_scan_p2 = 1'b0;
  logic clk_scan_p3 = 1'b0;
  logic rst_fit_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;
  logic cand_valid = 1'b0;
  wire cand_ready;
  logic [127:0] cand_data = '0;
  wire trk_valid;
  logic trk_ready = 1'b0;
  wire [127:0] trk_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  gafftopsail dut (
    .clk_fit(clk_fit),
    .clk_apb(clk_apb),
    .clk_scan_top(clk_scan_top),
    .clk_scan_p0(clk_scan_p0),
    .clk_scan_p1(clk_scan_p1),
    .clk_scan_p2(clk_scan_p2),
    .clk_scan_p3(clk_scan_p3),
    .rst_fit_n(rst_fit_n),
    .rst_apb_n(rst_apb_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  real fit_period = 8.3166;
  int unsigned rng_state = 32'h2545F491;
  bit test_clocks = 0;
  // cand_ready and trk_valid stay low until the third rising clk_fit edge after the release of a
  // fit reset (the first clk_scan_top edge in test mode): each falling-edge sample is judged
  // until release_quiet rising edges have followed the release
  int release_quiet = 3;
  int reset_quiet = 9;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", fit_period)) fit_period = 8.3166;
    test_clocks = $test$plusargs("test=test_mode");

    // Run clk_fit in phase with clk_scan_top in test mode. The block then ignores clk_fit, but
    // the bench's candidate and track ports still follow it.
    if (test_clocks) begin
      test_mode = 1'b1;
      release_quiet = 1;
      reset_quiet = 7;
      fit_period = 40.0;

      // start each partition's test clock 8(k+1) ns after the top's
      fork
        begin #31.0; forever begin clk_scan_p0 = ~clk_scan_p0; #20.0; end end
        begin #39.0; forever begin clk_scan_p1 = ~clk_scan_p1; #20.0; end end
        begin #47.0; forever begin clk_scan_p2 = ~clk_scan_p2; #20.0; end end
        begin #55.0; forever begin clk_scan_p3 = ~clk_scan_p3; #20.0; end end
      join_none
      #3.0;
    end

    forever begin
      #(fit_period / 2.0);
      clk_fit = ~clk_fit;
      if (test_clocks) clk_scan_top = clk_fit;
    end
  end

  initial begin
    #3.0;
    forever #20.0 clk_apb = ~clk_apb;
  end

  // Failure and random numbers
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
  logic [15:0] set_thresh = THRESH_RESET;
  logic [16:0] set_guard = GUARD_RESET;
  bit sector_used [128];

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
    cand_total = 0;
    while (cand_total < MAX_CANDS - 1 && cand_file[cand_total] !== END_MARK) begin
      if ($isunknown(cand_file[cand_total])) fail($sformatf("%s: unreadable candidate on line %0d", name, cand_total + 1));
      cand_total++;
    end
    if (word_total == 0) fail($sformatf("%s: no constant words in %s", name, folder));
    if (cand_total == 0) fail($sformatf("%s: no candidates in %s", name, folder));
    if ($isunknown(thresh_file[0]) || $isunknown(thresh_file[1]) || thresh_file[0] > 32'hFFFF || thresh_file[1] > 32'h1FFFF)
      fail($sformatf("%s: thresh.hex is missing or out of range", name));
    set_thresh = thresh_file[0][15:0];
    set_guard = thresh_file[1][16:0];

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

    for (int s = 0; s < 128; s++) sector_used[s] = 0;
    for (int i = 0; i < word_total; i++) sector_used[const_addr[i][10:4]] = 1;
    for (int i = 0; i < cand_total; i++) sector_used[cand_file[i][126:120]] = 1;
    $display("[%0.0f ns] set %s: %0d constant words, %0d candidates, THRESH %0d, GUARD %0d",
             $realtime, name, word_total, cand_total, set_thresh, set_guard);
  endtask

  function automatic item_t set_item(input int index);
    item_t item;
    item.data = cand_file[index];
    item.expect_track = cand_expect[index];
    return item;
  endfunction

  // Candidates with fewer than six layers give a fixed track, whatever the constants and thresholds
  function automatic item_t few_layer_item(input int part);
    item_t item;
    logic [7:0] mask;
    logic [6:0] sector;
    sector = {part[1:0], 5'(random32())};
    mask = 8'(random32());
    while (count_ones(mask) > 5) mask[random_below(8)] = 1'b0;
    item.data = {random32(), random32(), random32(), random32()};
    item.data[127] = 1'b0;
    item.data[126:120] = sector;
    item.data[119:112] = mask;
    item.expect_track = {3'b000, 2'd0, 2'd1, sector, mask, 16'd0, 90'd0};
    return item;
  endfunction

  // Candidates in the missing set's sectors whose tracks depend on the rounding of single u, gd
  // and hgd elements, which the set itself rarely shows. model/gen_cases.py fits them with that
  // set's constants, THRESH and GUARD and writes them, each file ended by a line of all F.
  localparam int MAX_PROBES = 256;
  logic [127:0] probe_cand [MAX_PROBES];
  logic [127:0] probe_expect [MAX_PROBES];
  int probe_total = 0;

  task automatic read_probes(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < MAX_PROBES; i++) begin
      probe_cand[i] = '1;
      probe_expect[i] = '1;
    end
    $readmemh({folder, "probe_cand.hex"}, probe_cand);
    $readmemh({folder, "probe_expect.hex"}, probe_expect);
    probe_total = 0;
    while (probe_total < MAX_PROBES - 1 && probe_cand[probe_total] !== END_MARK) begin
      if ($isunknown(probe_cand[probe_total])) fail($sformatf("%s: rounding probe %0d in probe_cand.hex is unreadable", name, probe_total));
      if (probe_expect[probe_total] === END_MARK || $isunknown(probe_expect[probe_total])) fail($sformatf("%s: probe_expect.hex ends before rounding probe %0d", name, probe_total));
      if (probe_expect[probe_total][120:114] !== probe_cand[probe_total][126:120]) fail($sformatf("%s: probe_expect.hex holds a track for another sector at rounding probe %0d", name, probe_total));
      probe_total++;
    end
    if (probe_total == 0) fail($sformatf("%s: no rounding probes in %s", name, folder));
    if (probe_expect[probe_total] !== END_MARK) fail($sformatf("%s: probe_expect.hex has more tracks than probe_cand.hex has probes", name));
  endtask

  // Pick a word in a sector that the set leaves unused, in the given partition if it has one
  task automatic spare_address(input int part, input logic [3:0] word, output logic [10:0] address);
    for (int n = 0; n < 128; n++) begin
      int sector;
      sector = (part * 32 + 31 - n) % 128;
      if (!sector_used[sector]) begin
        address = {7'(sector), word};
        return;
      end
    end
    fail("the set leaves no sector unused");
  endtask

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    word = {random32(), random32(), random32(), random32()};
    word[127:126] = 2'b00;
    return word;
  endfunction

  // Candidate and track ports
  item_t send_queue [$];
  item_t offer;
  bit offer_valid = 0;
  bit offer_taken = 0;
  logic [127:0] score_queue [4][$];
  int cycle = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int gap_percent = 0;
  bit fit_checks_on = 0;
  int release_edges = 100;
  bit reset_since_sample = 0;
  bit hold_valid = 0;
  logic [127:0] hold_data = '0;
  int unsigned accepted_count = 0;
  int unsigned track_count = 0;
  int unsigned reject_count = 0;
  int unsigned tracks_total = 0;
  bit record_takes = 0;
  int last_accept_cycle = 0;
  int last_track_cycle = 0;
  int take_cycles [$];
  realtime take_times [$];
  bit feeder_on = 0;
  int feeder_next = 0;

  function automatic int pending_tracks();
    return score_queue[0].size() + score_queue[1].size() + score_queue[2].size() + score_queue[3].size();
  endfunction

  task automatic check_track(input logic [127:0] track);
    int part;
    logic [127:0] expected;
    if ($isunknown(track)) fail($sformatf("unknown bits in trk_data %032h", track));
    part = int'(track[120:119]);
    if (score_queue[part].size() == 0) begin
      $display("  got      %032h  %s", track, track_text(track));
      fail($sformatf("track from partition %0d with none expected (duplicate or spurious)", part));
    end
    expected = score_queue[part].pop_front();
    if (track !== expected) begin
      $display("  got      %032h  %s", track, track_text(track));
      $display("  expected %032h  %s", expected, track_text(expected));
      fail($sformatf("track mismatch, partition %0d, track %0d since reset", part, track_count));
    end
    track_count++;
    tracks_total++;
    last_track_cycle = cycle;
    reject_count += int'(track[124:123]);
    if (record_takes) begin
      take_cycles.push_back(cycle);
      take_times.push_back($realtime);
    end
  endtask

  task automatic fit_sample();
    bit quiet;
    if (fit_checks_on) begin
      if (cand_ready !== 1'b0 && cand_ready !== 1'b1) fail("cand_ready is unknown");
      if (trk_valid !== 1'b0 && trk_valid !== 1'b1) fail("trk_valid is unknown");
    end
    quiet = (rst_fit_n === 1'b0) || (release_edges < release_quiet);
    if (fit_checks_on && quiet) begin
      if (cand_ready !== 1'b0) fail("cand_ready high during the fit reset or too soon after its release");
      if (trk_valid !== 1'b0) fail("trk_valid high during the fit reset or too soon after its release");
    end

    // track held until taken
    if (hold_valid && !reset_since_sample) begin
      if (trk_valid !== 1'b1) fail("trk_valid fell before the track was taken");
      if (trk_data !== hold_data) fail($sformatf("trk_data changed while not taken: %032h to %032h", hold_data, trk_data));
    end
    reset_since_sample = 0;

    // transfers at the coming edge
    if (offer_valid && cand_ready === 1'b1) begin
      offer_taken = 1;
      score_queue[int'(offer.data[126:125])].push_back(offer.expect_track);
      accepted_count++;
      last_accept_cycle = cycle;
    end
    if (trk_valid === 1'b1 && trk_ready) check_track(trk_data);
    hold_valid = (trk_valid === 1'b1) && !trk_ready;
    hold_data = trk_data;
  endtask

  task automatic fit_drive();
    if (offer_taken) begin
      offer_valid = 0;
      offer_taken = 0;
    end
    if (!offer_valid && send_queue.size() > 0 && random_below(100) >= gap_percent) begin
      offer = send_queue.pop_front();
      offer_valid = 1;
    end
    cand_valid = offer_valid;
    cand_data = offer_valid ? offer.data : {random32(), random32(), random32(), random32()};
    case (ready_mode)
      READY_HIGH: trk_ready = 1'b1;
      READY_LOW: trk_ready = 1'b0;
      default: trk_ready = random_below(100) < ready_percent;
    endcase
  endtask

  initial begin : fit_port
    forever begin
      @(negedge clk_fit);
      fit_sample();
      @(posedge clk_fit);
      cycle++;
      if (rst_fit_n === 1'b1 && release_edges < 100) release_edges++;
      #1.0;
      fit_drive();
    end
  end

  // Feed the set over and over while feeder_on is set
  initial begin : feeder
    forever begin
      @(posedge clk_fit);
      while (feeder_on && send_queue.size() < 4) begin
        send_queue.push_back(set_item(feeder_next));
        feeder_next = (feeder_next + 1) % cand_total;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_fit);
  endtask

  task automatic queue_set(input int first, input int count);
    for (int i = first; i < first + count && i < cand_total; i++) send_queue.push_back(set_item(i));
  endtask

  task automatic queue_few(input int part, input int count);
    repeat (count) send_queue.push_back(few_layer_item(part));
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (send_queue.size() > 0 || offer_valid || pending_tracks() > 0) begin
      @(posedge clk_fit);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < 4; k++) $display("  partition %0d: %0d tracks still expected", k, score_queue[k].size());
        fail($sformatf("%s: tracks missing after %0d cycles (%0d candidates unsent)", what, limit, send_queue.size() + int'(offer_valid)));
      end
    end
  endtask

  task automatic stop_feeder();
    feeder_on = 0;
    while (send_queue.size() > 0 || offer_valid) @(posedge clk_fit);
  endtask

  task automatic flush_fit_side();
    for (int k = 0; k < 4; k++) score_queue[k].delete();
    accepted_count = 0;
    track_count = 0;
    reject_count = 0;
    reset_since_sample = 1;
    hold_valid = 0;
  endtask

  task automatic assert_fit_reset();
    rst_fit_n = 1'b0;
    release_edges = 0;
    flush_fit_side();
  endtask

  task automatic release_fit_reset();
    @(posedge clk_fit);
    #2.0;
    rst_fit_n = 1'b1;
  endtask

  // APB master, one process that serves the requests of the sequences
  localparam int OP_ACCESS = 0;
  localparam int OP_WRITE_WORD = 1;
  localparam int OP_READ_WORD = 2;

  logic [31:0] apb_rdata = '0;
  logic apb_error = 1'b0;
  bit apb_aborted = 0;
  bit apb_in_access = 0;
  int apb_wait_cycles = 0;
  realtime apb_free_at = -1.0;
  bit apb_checks_on = 0;
  bit request_valid = 0;
  int request_op = OP_ACCESS;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [127:0] request_word = '0;

  task automatic apb_request(input int op, input logic write, input logic [11:0] address, input logic [31:0] data);
    request_op = op;
    request_write = write;
    request_address = address;
    request_data = data;
    request_valid = 1;
    wait (!request_valid);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    apb_request(OP_ACCESS, write, address, wdata);
  endtask

  initial begin : apb_master
    int steps;
    logic step_write;
    logic [11:0] step_address;
    logic [31:0] step_data;
    int waited;
    forever begin
      wait (request_valid);
      steps = request_op == OP_ACCESS ? 1 : 6;
      for (int step = 0; step < steps; step++) begin

        // expand a word operation into its accesses
        case (request_op)
          OP_WRITE_WORD: begin
            step_write = 1'b1;
            step_address = step < 4 ? ADDR_CONST_DATA0 + 12'(4 * step) : (step == 4 ? ADDR_CONST_ADDR : ADDR_CONST_CMD);
            step_data = step < 4 ? request_word[32 * step +: 32] : (step == 4 ? {21'd0, request_address[10:0]} : 32'd1);
          end
          OP_READ_WORD: begin
            step_write = step < 2;
            step_address = step < 2 ? (step == 0 ? ADDR_CONST_ADDR : ADDR_CONST_CMD) : ADDR_CONST_RDATA0 + 12'(4 * (step - 2));
            step_data = step == 0 ? {21'd0, request_address[10:0]} : 32'd2;
          end
          default: begin
            step_write = request_write;
            step_address = request_address;
            step_data = request_data;
          end
        endcase

        // setup and access phases
        apb_aborted = 0;
        apb_error = 1'b0;
        apb_rdata = '0;
        if ($realtime != apb_free_at) begin
          @(posedge clk_apb);
          #1.0;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = step_write;
        apb_paddr = step_address;
        apb_pwdata = step_data;
        @(posedge clk_apb);
        #1.0;
        apb_penable = 1'b1;
        apb_in_access = 1;
        waited = 0;
        forever begin
          @(negedge clk_apb);
          if (rst_apb_n !== 1'b1) begin
            apb_aborted = 1;
            break;
          end
          if (apb_pready === 1'b1) begin
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at the end of an access to %03h", step_address));
            apb_error = apb_pslverr;
            apb_rdata = apb_prdata;
            break;
          end
          waited++;
          if (waited > 400) fail($sformatf("APB access to %03h never ended", step_address));
        end
        apb_in_access = 0;
        apb_wait_cycles = waited;
        if (apb_aborted) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        else begin
          @(posedge clk_apb);
          #1.0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_free_at = $realtime;
        end

        // word operations stop at the first failed access
        if (request_op != OP_ACCESS) begin
          if (apb_aborted) fail($sformatf("constant word %03h: access to %03h cut short by an APB reset", request_address, step_address));
          if (apb_error !== 1'b0) fail($sformatf("constant word %03h: access to %03h ended with pslverr", request_address, step_address));
          if (request_op == OP_READ_WORD && step >= 2) begin
            if ($isunknown(apb_rdata)) fail($sformatf("CONST_RDATA%0d unknown after reading word %03h", step - 2, request_address));
            request_word[32 * (step - 2) +: 32] = apb_rdata;
          end
        end
      end
      request_valid = 0;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    apb_access(1'b1, address, data);
    if (apb_aborted) fail($sformatf("APB write to %03h cut short by an APB reset", address));
    if (apb_error !== expect_error) fail($sformatf("APB write of %08h to %03h ended with pslverr %b, expected %b", data, address, apb_error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_access(1'b0, address, '0);
    if (apb_aborted) fail($sformatf("APB read of %03h cut short by an APB reset", address));
    if (apb_error !== expect_error) fail($sformatf("APB read of %03h ended with pslverr %b, expected %b", address, apb_error, expect_error));
    if (!expect_error && $isunknown(apb_rdata)) fail($sformatf("APB read of %03h returned unknown bits %08h", address, apb_rdata));
    data = apb_rdata;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read of %03h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic stage_word(input logic [10:0] address, input logic [127:0] word, input int parts = 4);
    for (int n = 0; n < parts; n++) apb_write(ADDR_CONST_DATA0 + 12'(4 * n), word[32 * n +: 32]);
    apb_write(ADDR_CONST_ADDR, {21'd0, address});
  endtask

  task automatic write_word(input logic [10:0] address, input logic [127:0] word);
    request_word = word;
    apb_request(OP_WRITE_WORD, 1'b1, {1'b0, address}, '0);
  endtask

  task automatic read_word(input logic [10:0] address, output logic [127:0] word);
    apb_request(OP_READ_WORD, 1'b0, {1'b0, address}, '0);
    word = request_word;
  endtask

  task automatic expect_word(input logic [10:0] address, input logic [127:0] expected);
    logic [127:0] word;
    read_word(address, word);
    if (word !== expected) fail($sformatf("constant word %03h reads %032h, expected %032h", address, word, expected));
  endtask

  task automatic load_constants();
    for (int i = 0; i < word_total; i++) write_word(const_addr[i][10:0], const_data[i]);
    expect_word(const_addr[0][10:0], const_data[0]);
    expect_word(const_addr[word_total - 1][10:0], const_data[word_total - 1]);
    $display("[%0.0f ns] %0d constant words loaded", $realtime, word_total);
  endtask

  task automatic load_thresholds(input logic [15:0] thresh, input logic [16:0] guard);
    apb_write(ADDR_THRESH, {16'd0, thresh});
    apb_write(ADDR_GUARD, {15'd0, guard});
    apb_expect(ADDR_THRESH, {16'd0, thresh}, 32'h0000FFFF);
    apb_expect(ADDR_GUARD, {15'd0, guard}, 32'h0001FFFF);
  endtask

  task automatic check_counters();
    apb_expect(ADDR_CAND_COUNT, accepted_count);
    apb_expect(ADDR_TRK_COUNT, track_count);
    apb_expect(ADDR_REJ_COUNT, reject_count);
    apb_expect(ADDR_PART_BUSY, 32'd0, 32'h0000000F);
  endtask

  // Quiet wait after an APB reset or a cut access, counted in APB edges whose pready must stay low
  int quiet_edges = 0;
  string quiet_reason = "";

  task automatic expect_quiet(input int edges, input string reason);
    quiet_edges = edges;
    quiet_reason = reason;
  endtask

  // APB port checks at every edge
  always @(negedge clk_apb) begin
    if (apb_checks_on) begin
      if (rst_apb_n === 1'b0 && apb_pready !== 1'b0) fail("apb_pready not low during the APB reset");
      if (quiet_edges > 0) begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready high %0d APB edges too early after %s", quiet_edges, quiet_reason));
        quiet_edges--;
      end
      if (rst_apb_n === 1'b1 && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown after the reset");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && apb_pslverr === 1'b0 && $isunknown(apb_prdata))
        fail("apb_prdata unknown at the end of a read");
    end
  end

  // Fit reset at the block's fit ports: cand_ready and trk_valid are held low from the assertion
  // of rst_fit_n (interface specification, Clocks and resets). Besides the fit port's samples at
  // each falling clk_fit edge, both are sampled 0.5 ns after rst_fit_n falls and 0.5 ns after
  // every edge of clk_fit and of clk_apb while it stays low.
  int reset_port_samples = 0;

  task automatic check_ports_in_fit_reset(input string when);
    if (!fit_checks_on || rst_fit_n !== 1'b0) return;
    reset_port_samples++;
    if (cand_ready !== 1'b0) fail($sformatf("cand_ready is %b %s, with rst_fit_n low", cand_ready, when));
    if (trk_valid !== 1'b0) fail($sformatf("trk_valid is %b %s, with rst_fit_n low", trk_valid, when));
  endtask

  always @(negedge rst_fit_n) begin
    #0.5;
    check_ports_in_fit_reset("0.5 ns after the assertion of rst_fit_n");
  end

  always @(clk_fit) begin
    #0.5;
    check_ports_in_fit_reset("0.5 ns after an edge of clk_fit");
  end

  always @(clk_apb) begin
    #0.5;
    check_ports_in_fit_reset("0.5 ns after an edge of clk_apb");
  end

  // APB accesses across a fit reset
  // A handshake access in flight at the assertion may end without apb_pslverr up to the fourth
  // rising clk_apb edge after it, since the fit domain may have performed it first. An access
  // without the handshake may too, since STATUS bit 4 can rise as late as that edge, but must
  // always end with one wait state. Edges count from the first rising edge after the assertion,
  // and an access ends at the rising edge after the falling edge at which apb_pready is high.
  // Allow for the entry into reset, the rise of STATUS bit 4, one wait state and a quiet wait
  localparam int ACROSS_RESET_EDGES = 16;
  localparam int NO_ERROR_LAST_EDGE = 4;
  localparam int ACCESS_APB_DOMAIN = 0;
  localparam int ACCESS_HANDSHAKE = 1;
  localparam int ACCESS_NO_HANDSHAKE = 2;

  int apb_edges_since_assert = -1;
  bit across_in_flight = 0;
  int across_kind = ACCESS_APB_DOMAIN;
  bit across_crossed = 0;
  bit across_started_in_reset = 0;
  int across_edges_in_access = 0;
  int across_wait_states = 0;
  bit quiet_wait_possible = 0;
  logic [11:0] across_address = '0;
  logic across_write = 1'b0;
  int across_total = 0;
  int across_without_error = 0;
  int across_latest_without_error = -1;
  int across_latest_end = -1;
  int no_handshake_total = 0;
  int no_handshake_one_wait = 0;
  int no_handshake_refused_late = 0;
  int no_handshake_without_error = 0;
  int no_handshake_latest_without_error = -1;

  // Sort an access by how the fit domain takes it
  function automatic int access_kind(input logic [11:0] address, input logic write);
    logic [9:0] word;
    word = address[11:2];
    if (word == ADDR_CONST_CMD[11:2]) return write ? ACCESS_HANDSHAKE : ACCESS_NO_HANDSHAKE;
    if (word < ADDR_THRESH[11:2] || word > ADDR_REJ_COUNT[11:2]) return ACCESS_APB_DOMAIN;
    if (write && word != ADDR_THRESH[11:2] && word != ADDR_GUARD[11:2]) return ACCESS_NO_HANDSHAKE;
    return ACCESS_HANDSHAKE;
  endfunction

  function automatic string across_text();
    string kind;
    string when;
    kind = "read";
    if (across_write) kind = "write";
    when = "started while rst_fit_n was low";
    if (across_crossed) when = "in flight at the assertion of rst_fit_n";
    return $sformatf("APB %s of %03h %s", kind, across_address, when);
  endfunction

  always @(negedge rst_fit_n) begin
    apb_edges_since_assert = 0;
    if (across_in_flight) across_crossed = 1;
  end

  always @(posedge clk_apb) begin
    if (apb_edges_since_assert >= 0 && apb_edges_since_assert < 1000000) apb_edges_since_assert++;
    if (across_in_flight) begin
      across_edges_in_access++;
      if (apb_checks_on && rst_apb_n === 1'b1 && across_kind != ACCESS_APB_DOMAIN && across_crossed
          && apb_edges_since_assert >= ACROSS_RESET_EDGES)
        fail($sformatf("%s has not ended %0d rising clk_apb edges after the assertion", across_text(), ACROSS_RESET_EDGES));
      if (apb_checks_on && rst_apb_n === 1'b1 && across_kind != ACCESS_APB_DOMAIN && !across_crossed && across_started_in_reset
          && across_edges_in_access >= ACROSS_RESET_EDGES)
        fail($sformatf("%s has not ended %0d rising clk_apb edges after its setup phase", across_text(), ACROSS_RESET_EDGES));
    end
  end

  always @(negedge clk_apb) begin
    int end_edge;
    if (rst_apb_n !== 1'b1) begin
      across_in_flight = 0;
      quiet_wait_possible = 1;
    end
    else if (apb_psel === 1'b1 && apb_penable === 1'b0 && !across_in_flight) begin
      across_in_flight = 1;
      across_address = apb_paddr;
      across_write = apb_pwrite;
      across_kind = access_kind(apb_paddr, apb_pwrite);
      across_started_in_reset = rst_fit_n === 1'b0;
      across_crossed = 0;
      across_edges_in_access = 0;
      across_wait_states = 0;
    end
    else if (across_in_flight && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1) begin
      across_wait_states++;
    end
    else if (across_in_flight && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      across_in_flight = 0;
      end_edge = apb_edges_since_assert + 1;

      // handshake: refused unless performed before the reset
      if (apb_checks_on && across_kind == ACCESS_HANDSHAKE && (across_crossed || across_started_in_reset)) begin
        across_total++;
        if (across_crossed) across_latest_end = end_edge > across_latest_end ? end_edge : across_latest_end;
        if (apb_pslverr !== 1'b1) begin
          if (across_started_in_reset || end_edge > NO_ERROR_LAST_EDGE)
            fail($sformatf("%s ended without apb_pslverr at the rising clk_apb edge %0d after the assertion", across_text(), end_edge));
          across_without_error++;
          if (end_edge > across_latest_without_error) across_latest_without_error = end_edge;
        end
      end

      // no handshake: one wait state, refused once STATUS bit 4 must read 1
      if (apb_checks_on && across_kind == ACCESS_NO_HANDSHAKE && (across_crossed || across_started_in_reset)) begin
        no_handshake_total++;
        if (across_wait_states == 1) no_handshake_one_wait++;
        if (across_wait_states != 1 && !quiet_wait_possible)
          fail($sformatf("%s ended after %0d wait states, not one", across_text(), across_wait_states));
        if (apb_pslverr !== 1'b1) begin
          if (rst_fit_n === 1'b0 && end_edge > NO_ERROR_LAST_EDGE)
            fail($sformatf("%s ended without apb_pslverr at the rising clk_apb edge %0d after the assertion, with rst_fit_n still low", across_text(), end_edge));
          no_handshake_without_error++;
          if (end_edge > no_handshake_latest_without_error) no_handshake_latest_without_error = end_edge;
        end
        else if (rst_fit_n === 1'b0 && end_edge > NO_ERROR_LAST_EDGE) no_handshake_refused_late++;
      end

      // a cut handshake leaves the slave in its quiet wait, which the next access waits out
      quiet_wait_possible = across_kind == ACCESS_HANDSHAKE && across_crossed && apb_pslverr === 1'b1;
    end
  end

  task automatic report_across_resets(input string name);
    $display("[%0.0f ns] %s: %0d APB accesses with the fit handshake crossed a fit reset or started in one, %0d ended without apb_pslverr, the latest at rising clk_apb edge %0d after the assertion (limit %0d), and those in flight ended by edge %0d",
             $realtime, name, across_total, across_without_error, across_latest_without_error, NO_ERROR_LAST_EDGE, across_latest_end);
    $display("[%0.0f ns] %s: %0d fit-domain APB accesses without the handshake crossed a fit reset or started in one, %0d with one wait state, %0d ended without apb_pslverr, the latest at edge %0d (limit %0d while rst_fit_n is low), and %0d with it after that edge",
             $realtime, name, no_handshake_total, no_handshake_one_wait, no_handshake_without_error, no_handshake_latest_without_error, NO_ERROR_LAST_EDGE,
             no_handshake_refused_late);
    $display("[%0.0f ns] %s: cand_ready and trk_valid low in %0d samples with rst_fit_n low", $realtime, name, reset_port_samples);
  endtask

  // STATUS bit 4 falls once the fit domain has settled after its reset: at most the third rising
  // clk_apb edge after 25 clk_fit cycles from the fit domain's release, which is the second
  // rising clk_fit edge after rst_fit_n rises (interface specification, APB registers). Read
  // STATUS until it does, and then expect the given value.
  task automatic expect_status_when_active(input realtime released_at, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    realtime limit;
    limit = released_at + (2 + 25 + 1) * fit_period + 4 * 40.0;
    forever begin
      apb_read(ADDR_STATUS, data);
      if (!data[4]) break;
      if ($realtime > limit) fail($sformatf("STATUS[4] still reads 1 %0.1f ns after the release of the fit reset", $realtime - released_at));
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read of %03h gave %08h, expected %08h (mask %08h)", ADDR_STATUS, data, expected, mask));
  endtask

  // Reset both domains from power-up
  task automatic power_up();
    realtime released_at;
    #1.0;
    rst_fit_n = 1'b0;
    rst_apb_n = 1'b0;
    release_edges = 0;
    fit_checks_on = 1;
    apb_checks_on = 1;
    wait_cycles(20);
    @(posedge clk_apb);
    #2.0;
    rst_apb_n = 1'b1;
    expect_quiet(reset_quiet, "the APB reset");
    release_fit_reset();
    released_at = $realtime;
    for (int waited = 0; cand_ready !== 1'b1; waited++) begin
      @(posedge clk_fit);
      if (waited > 50) fail("cand_ready did not rise after the reset");
    end
    apb_expect(ADDR_ID, ID_VALUE);
    expect_status_when_active(released_at, 32'd0, 32'h0000001F);
    apb_expect(ADDR_THRESH, {16'd0, THRESH_RESET}, 32'h0000FFFF);
    apb_expect(ADDR_GUARD, {15'd0, GUARD_RESET}, 32'h0001FFFF);
    $display("[%0.0f ns] out of reset", $realtime);
  endtask

  task automatic prepare(input string name);
    read_set(name);
    load_constants();
    load_thresholds(set_thresh, set_guard);
  endtask

  // Run the whole set once at full rate
  task automatic run_set_once(input string name, input int limit);
    queue_set(0, cand_total);
    wait_drained(limit, name);
    wait_cycles(20);
    if (pending_tracks() != 0) fail("tracks left over");
    check_counters();
    $display("[%0.0f ns] %s: %0d tracks checked, %0d hits rejected", $realtime, name, track_count, reject_count);
  endtask

  // The specification budgets 90 cycles from pin to pin of a partition for a candidate with two
  // rejections, and the block adds 2 in the distributor and 3 in the merger and output buffer.
  localparam int LONE_BUDGET = 90 + 2 + 3;

  task automatic run_lone_rejections();
    int set_index;
    int latency;
    for (int part = 0; part < 4; part++) begin
      set_index = -1;
      for (int i = 0; i < cand_total && set_index < 0; i++)
        if (cand_file[i][126:125] == 2'(part) && cand_file[i][119:112] == 8'hFF && cand_expect[i][124:123] == 2'd2)
          set_index = i;
      if (set_index < 0) fail($sformatf("no eight-layer candidate with two rejections in partition %0d", part));

      // send it to an idle block
      wait_cycles(80);
      send_queue.push_back(set_item(set_index));
      wait_drained(300, "lone candidate with two rejections");

      // count edges from the take to the rise of trk_valid
      latency = last_track_cycle - last_accept_cycle - 1;
      $display("[%0.0f ns] peak: a lone candidate with two rejections takes %0d cycles through partition %0d",
               $realtime, latency, part);
      if (latency > LONE_BUDGET)
        fail($sformatf("a lone candidate with two rejections takes %0d cycles through partition %0d, over the %0d of the latency budget (Gafftopsail-TF specification, Throughput and latency)",
                       latency, part, LONE_BUDGET));
    end
    wait_cycles(20);
    check_counters();
  endtask

  // A fit reset in the cycle after the last pass of the first downdate's C_UPDATE has entered the
  // partition's second pipeline stage, with nothing behind it, so that the stage holds C_UPDATE
  // idle through the reset and after it. Counted from the take at the block port: the take's
  // edge, 2 cycles in the distributor and 1 at the partition's pin register bring the engine to
  // its cycle 0; the engine schedule issues C_UPDATE's second pass at 36 + 21 = 57 (the first
  // downdate starts at 36, and C_UPDATE takes its cycles 20 and 21); the operation reaches the
  // second stage two edges after its issue. The fit is cut, and the same candidate, sent again
  // alone, must then give its track within the latency budget.
  localparam int C_UPDATE_HELD = 1 + 2 + 1 + 36 + 21 + 2;

  task automatic run_reset_at_c_update(input int part);
    int set_index;
    int latency;
    set_index = -1;
    for (int i = 0; i < cand_total && set_index < 0; i++)
      if (cand_file[i][126:125] == 2'(part) && cand_file[i][119:112] == 8'hFF && cand_expect[i][124:123] == 2'd2)
        set_index = i;
    if (set_index < 0) fail($sformatf("no eight-layer candidate with two rejections in partition %0d", part));
    if (set_thresh != THRESH_RESET || set_guard != GUARD_RESET) fail("the reset at C_UPDATE needs a set with the reset thresholds");

    // send it to an idle block and cut its fit
    wait_cycles(80);
    send_queue.push_back(set_item(set_index));
    while (send_queue.size() > 0 || offer_valid) @(posedge clk_fit);
    do begin
      @(posedge clk_fit);
      #0.5;
    end while (cycle < last_accept_cycle + C_UPDATE_HELD);
    #1.0;
    $display("[%0.0f ns] peak: fit reset %0d cycles after the take of a lone candidate to partition %0d", $realtime,
             cycle - last_accept_cycle, part);
    assert_fit_reset();
    wait_cycles(6);
    release_fit_reset();
    first_access_after_fit_reset();

    // the next fit in that partition, whose downdates read every element of C
    wait_cycles(80);
    send_queue.push_back(set_item(set_index));
    wait_drained(300, "lone candidate after a fit reset at C_UPDATE");
    latency = last_track_cycle - last_accept_cycle - 1;
    $display("[%0.0f ns] peak: after the reset the candidate takes %0d cycles through partition %0d", $realtime, latency, part);
    if (latency > LONE_BUDGET)
      fail($sformatf("after a fit reset a lone candidate with two rejections takes %0d cycles through partition %0d, over the %0d of the latency budget",
                     latency, part, LONE_BUDGET));
    wait_cycles(20);
    check_counters();
  endtask

  task automatic run_rounding_probes(input string name);
    item_t item;
    read_probes(name);
    for (int i = 0; i < probe_total; i++) begin
      item.data = probe_cand[i];
      item.expect_track = probe_expect[i];
      if (!sector_used[item.data[126:120]]) fail($sformatf("rounding probe %0d is for sector %0d, which the set does not load", i, item.data[126:120]));
      send_queue.push_back(item);
    end
    wait_drained(probe_total * 100 + 2000, "rounding probes");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] %s: %0d rounding probes checked", $realtime, name, probe_total);
  endtask

  task automatic run_workload();
    int low;
    int high;
    real per_candidate;
    prepare("workload");
    record_takes = 1;
    take_cycles.delete();
    take_times.delete();
    queue_set(0, cand_total);
    wait_drained(cand_total * 60 + 2000, "workload");
    record_takes = 0;
    wait_cycles(20);
    check_counters();
    if (take_cycles.size() < 20) fail("workload set too short to measure");
    low = take_cycles.size() / 5;
    high = take_cycles.size() - 1 - take_cycles.size() / 5;
    per_candidate = real'(take_cycles[high] - take_cycles[low]) / real'(high - low);
    $display("[%0.0f ns] workload: %0d tracks checked, tracks %0d to %0d over %0d cycles",
             $realtime, track_count, low, high, take_cycles[high] - take_cycles[low]);
    $display("FIGURE cycles_per_candidate %0.3f", per_candidate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE steady_from_ns %0.0f", take_times[low]);
    $display("FIGURE steady_to_ns %0.0f", take_times[high]);
  endtask

  task automatic run_one_partition();
    int rounds;
    prepare("one_partition");
    for (int i = 0; i < cand_total; i++)
      if (cand_file[i][126:125] != 2'd0) fail("one_partition set has a candidate outside partition 0");

    // full rate with a ready link
    run_set_once("one_partition", cand_total * 100 + 2000);

    // the merger queue drains at the pace of a sparse ready
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    queue_set(0, cand_total);
    queue_few(0, 40);
    wait_drained(cand_total * 100 + 4000, "one_partition sparse ready");

    // more candidates than the candidate buffer holds, with the link stopped for a while
    rounds = (300 + cand_total - 1) / cand_total;
    ready_mode = READY_LOW;
    for (int r = 0; r < rounds; r++) begin
      queue_set(0, cand_total);
      queue_few(0, 8);
    end
    wait_cycles(600);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained(rounds * (cand_total + 8) * 100 + 4000, "one_partition refill");
    ready_mode = READY_HIGH;
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] one_partition: %0d tracks checked", $realtime, track_count);
  endtask

  task automatic run_backpressure();
    int accepted_at_stop;
    int accepted_while_low;
    prepare("workload");

    // fill every buffer behind a stopped link
    ready_mode = READY_LOW;
    for (int n = 0; n < 1400; n++)
      if (n % 10 == 0) send_queue.push_back(set_item((n / 10) % cand_total));
      else send_queue.push_back(few_layer_item(n % 4));
    wait_cycles(1500);
    accepted_at_stop = accepted_count;
    $display("[%0.0f ns] backpressure: %0d accepted with the link stopped, %0d waiting", $realtime, accepted_at_stop, send_queue.size() + int'(offer_valid));
    if (send_queue.size() == 0 && !offer_valid) fail("every candidate was taken with trk_ready low for 1500 cycles; the buffers cannot hold that many");

    // random ready, then long stops
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(800);
    ready_mode = READY_LOW;
    accepted_while_low = accepted_count;
    queue_set(0, cand_total);
    queue_few(1, 200);
    wait_cycles(400);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_cycles(600);
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_drained(20000, "backpressure");
    ready_mode = READY_HIGH;
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] backpressure: %0d tracks checked", $realtime, track_count);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [127:0] word;
    logic [127:0] first_word;
    logic [10:0] address;
    logic [15:0] raised_thresh;
    logic [16:0] lowered_guard;
    bit any_rejected;
    bit any_guarded;
    prepare("workload");

    // raising T2 cannot add a rejection to a set that has none, and lowering G cannot guard a hit in a set with none guarded
    any_rejected = 0;
    any_guarded = 0;
    for (int i = 0; i < cand_total; i++) begin
      if (cand_expect[i][124:123] != 0) any_rejected = 1;
      if (cand_expect[i][122:121] == 2) any_guarded = 1;
    end
    raised_thresh = any_rejected ? set_thresh : ((set_thresh > 16'h7FFF) ? 16'hFFFF : set_thresh * 2);
    lowered_guard = any_guarded ? set_guard : set_guard / 2;

    feeder_next = 0;
    feeder_on = 1;
    wait_cycles(100);

    // registers of the APB domain
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ID | 12'h003, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'd0, 32'h0000001F);

    // thresholds under traffic
    apb_write(ADDR_THRESH, {16'd0, raised_thresh});
    apb_expect(ADDR_THRESH, {16'd0, raised_thresh}, 32'h0000FFFF);
    apb_write(ADDR_GUARD, {15'd0, lowered_guard});
    apb_expect(ADDR_GUARD | 12'h002, {15'd0, lowered_guard}, 32'h0001FFFF);
    apb_read(ADDR_PART_BUSY, data);
    apb_read(ADDR_CAND_COUNT, data);
    if (data == 0) fail("CAND_COUNT is 0 under traffic");

    // constant writes and readback to sectors that the traffic does not use
    for (int part = 0; part < 4; part++) begin
      for (int n = 0; n < 3; n++) begin
        spare_address(part, 4'(random32()), address);
        word = random_word();
        write_word(address, word);
        apb_expect(ADDR_STATUS, 32'd0, 32'h0000000F);
        expect_word(address, word);
      end
    end
    expect_word(const_addr[word_total / 2][10:0], const_data[word_total / 2]);

    // staging registers read back as written
    word = random_word();
    stage_word(11'h155, word);
    for (int n = 0; n < 4; n++) apb_expect(ADDR_CONST_DATA0 + 12'(4 * n), word[32 * n +: 32]);
    apb_expect(ADDR_CONST_ADDR, 32'h155, 32'h000007FF);
    apb_expect(ADDR_STATUS, 32'h0000000F, 32'h0000000F);

    // commit refused with a part missing, and nothing written
    spare_address(1, 4'd9, address);
    first_word = random_word();
    write_word(address, first_word);
    word = random_word();
    for (int missing = 0; missing < 4; missing++) begin
      for (int n = 0; n < 4; n++)
        if (n != missing) apb_write(ADDR_CONST_DATA0 + 12'(4 * n), word[32 * n +: 32]);
      apb_write(ADDR_CONST_ADDR, {21'd0, address});
      apb_expect(ADDR_STATUS, 32'h0000000F & ~(32'd1 << missing), 32'h0000000F);
      apb_write(ADDR_CONST_CMD, 32'd1, 1);
      expect_word(address, first_word);
      apb_write(ADDR_CONST_DATA0 + 12'(4 * missing), word[32 * missing +: 32]);
      apb_write(ADDR_CONST_ADDR, {21'd0, address});
      apb_write(ADDR_CONST_CMD, 32'd1);
      apb_expect(ADDR_STATUS, 32'd0, 32'h0000000F);
      expect_word(address, word);
      first_word = word;
      word = random_word();
    end

    // commands other than 1 and 2
    apb_write(ADDR_CONST_CMD, 32'd0, 1);
    apb_write(ADDR_CONST_CMD, 32'd3, 1);
    apb_write(ADDR_CONST_CMD, 32'hFFFFFFFF, 1);
    expect_word(address, first_word);

    // unmapped addresses read 0 and take writes with no effect
    apb_write(12'h008, 32'hFFFFFFFF);
    apb_write(12'h030, 32'hFFFFFFFF);
    apb_write(12'h058, 32'h00000001);
    apb_write(12'h070, 32'hFFFFFFFF);
    apb_write(12'hFFC, 32'hFFFFFFFF);
    apb_expect(12'h008, 32'd0);
    apb_expect(12'h00C, 32'd0);
    apb_expect(12'h028, 32'd0);
    apb_expect(12'h030, 32'd0);
    apb_expect(12'h058, 32'd0);
    apb_expect(12'h070, 32'd0);
    apb_expect(12'h400, 32'd0);
    apb_expect(12'hFFC, 32'd0);
    apb_expect(ADDR_THRESH, {16'd0, raised_thresh}, 32'h0000FFFF);
    apb_expect(ADDR_GUARD, {15'd0, lowered_guard}, 32'h0001FFFF);
    expect_word(address, first_word);

    // thresholds back to the set's values
    load_thresholds(set_thresh, set_guard);
    stop_feeder();
    wait_drained(20000, "apb");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] apb: %0d tracks checked under APB traffic", $realtime, track_count);
  endtask

  // Offer a few-layer candidate, so that the one held across a fit reset gives a known track
  task automatic park_few_layer_offer();
    stop_feeder();
    send_queue.push_back(few_layer_item(random_below(4)));
    wait (offer_valid);
  endtask

  task automatic expect_fit_errors();
    logic [31:0] data;
    apb_read(ADDR_THRESH, data, 1);
    apb_write(ADDR_GUARD, 32'd99, 1);
    apb_read(ADDR_CAND_COUNT, data, 1);
    apb_read(ADDR_PART_BUSY, data, 1);
    apb_write(ADDR_CONST_CMD, 32'd2, 1);
    apb_write(ADDR_CONST_CMD, 32'd1, 1);
  endtask

  // Poll THRESH from the release on; errors are allowed until the release reaches the APB domain
  task automatic first_access_after_fit_reset();
    logic [31:0] data;
    int tries = 0;
    forever begin
      apb_access(1'b0, ADDR_THRESH, '0);
      if (apb_aborted) fail("APB access aborted");
      if (!apb_error) break;
      tries++;
      if (tries > 20) fail("fit-domain registers still end with pslverr 20 accesses after the fit reset");
    end
    if (apb_rdata[15:0] !== THRESH_RESET) fail($sformatf("THRESH is %0d after the fit reset, expected %0d", apb_rdata[15:0], THRESH_RESET));
    apb_expect(ADDR_GUARD, {15'd0, GUARD_RESET}, 32'h0001FFFF);
    apb_expect(ADDR_STATUS, 32'd0, 32'h00000010);
  endtask

  task automatic wait_status_in_reset();
    logic [31:0] data;
    for (int tries = 0; ; tries++) begin
      apb_read(ADDR_STATUS, data);
      if (data[4]) break;
      if (tries > 8) fail("STATUS[4] did not show the fit reset");
    end
  endtask

  // A fit reset while a track waits on the port and a candidate is offered, so that the checks at
  // the assertion see both handshakes high before it
  task automatic fit_reset_with_track_held();
    int waited = 0;
    stop_feeder();
    ready_mode = READY_LOW;
    send_queue.push_back(few_layer_item(random_below(4)));
    while (trk_valid !== 1'b1) begin
      @(posedge clk_fit);
      if (++waited > 200) fail("no track came to the port to be held across the fit reset");
    end
    park_few_layer_offer();
    @(posedge clk_fit);
    #1.5;
    if (trk_valid !== 1'b1 || cand_ready !== 1'b1) fail("the port did not hold a track and take candidates before the fit reset");
    $display("[%0.0f ns] fit reset with a track held on the port and a candidate offered", $realtime);
    assert_fit_reset();
    ready_mode = READY_HIGH;
    wait_cycles(6);
    release_fit_reset();
    first_access_after_fit_reset();
    wait_drained(200, "first candidate after the fit reset with a track held");
  endtask

  // Fit resets across fit-domain APB accesses. For each kind of access the reset falls at steps
  // of 10 ns (plus 1 ps, off every clock edge) from 40 ns before the access's setup phase to
  // 350 ns after it, through the handshake of about six APB cycles, and stays low for 200 ns.
  // The kinds are a THRESH write and a commit, which the fit domain performs, and a write to
  // PART_BUSY and a read of CONST_CMD, which end without a handshake, whose steps stop at 110 ns.
  // The APB monitor judges how each access ends; here a THRESH write reads back the reset value
  // afterwards, and a commit that ended without apb_pslverr must have written its word, one
  // that ended with it the old or the new word.
  task automatic fit_resets_across_accesses(input logic [10:0] address);
    logic [127:0] old_word;
    logic [127:0] word;
    logic [127:0] after;
    logic [31:0] data;
    logic [11:0] access_address;
    logic access_write;
    int last_step;
    int count = 0;
    bit ended_without_error;
    stop_feeder();
    for (int kind = 0; kind < 4; kind++) begin
      last_step = kind < 2 ? 35 : 11;
      for (int step = -4; step <= last_step; step++) begin
        case (kind)
          0: begin access_address = ADDR_THRESH; access_write = 1'b1; data = {16'd0, THRESH_RESET + 16'd1 + 16'(random_below(4000))}; end
          1: begin access_address = ADDR_CONST_CMD; access_write = 1'b1; data = 32'd1; end
          2: begin access_address = ADDR_PART_BUSY; access_write = 1'b1; data = 32'hFFFFFFFF; end
          default: begin access_address = ADDR_CONST_CMD; access_write = 1'b0; data = '0; end
        endcase
        if (kind == 1) begin
          old_word = random_word();
          write_word(address, old_word);
          word = random_word();
          stage_word(address, word);
        end
        if (step < 0) begin
          // the reset first, and the access started while it is low
          assert_fit_reset();
          #(-10.0 * step + 0.001);
          fork
            apb_access(access_write, access_address, data);
            begin
              #(200.0 + 10.0 * step);
              release_fit_reset();
            end
          join
        end
        else begin
          fork
            apb_access(access_write, access_address, data);
            begin
              wait (apb_psel === 1'b1);
              #(0.501 + 10.0 * step);
              assert_fit_reset();
              #200.0;
              release_fit_reset();
            end
          join
        end
        if (apb_aborted) fail("an access across a fit reset was cut short by an APB reset");
        ended_without_error = apb_error === 1'b0;
        first_access_after_fit_reset();
        if (kind == 1) begin
          read_word(address, after);
          if (ended_without_error && after !== word)
            fail($sformatf("a commit that ended without apb_pslverr across a fit reset (step %0d) left %032h, not its word %032h", step, after, word));
          if (after !== word && after !== old_word)
            fail($sformatf("word %03h reads %032h after a commit cut by a fit reset (step %0d), neither old nor new", address, after, step));
        end
        count++;
      end
    end
    $display("[%0.0f ns] fit_reset: %0d fit resets across THRESH writes, commits, PART_BUSY writes and CONST_CMD reads", $realtime, count);
  endtask

  task automatic run_fit_reset();
    logic [10:0] address;
    logic [10:0] commit_address;
    logic [127:0] staged;
    logic [127:0] old_word;
    logic [127:0] word;
    prepare("workload");
    spare_address(2, 4'd3, address);
    spare_address(3, 4'd12, commit_address);
    feeder_next = 0;
    feeder_on = 1;
    wait_cycles(150);

    // fit reset between staged parts
    staged = random_word();
    stage_word(address, staged, 2);
    wait_cycles(40 + random_below(40));
    park_few_layer_offer();
    $display("[%0.0f ns] fit reset between staged parts", $realtime);
    #0.5;
    assert_fit_reset();
    wait_status_in_reset();
    apb_expect(ADDR_STATUS, 32'h00000013, 32'h0000001F);
    expect_fit_errors();
    apb_expect(ADDR_CONST_DATA0, staged[31:0]);
    apb_expect(ADDR_CONST_DATA0 + 12'h004, staged[63:32]);
    apb_expect(ADDR_STATUS, 32'h00000013, 32'h0000001F);
    if (accepted_count != 0 || track_count != 0) fail("transfers during the fit reset");
    release_fit_reset();
    first_access_after_fit_reset();
    wait_drained(200, "first candidate after the fit reset");

    // staging survived, so two more parts complete the word
    for (int n = 2; n < 4; n++) apb_write(ADDR_CONST_DATA0 + 12'(4 * n), staged[32 * n +: 32]);
    apb_expect(ADDR_STATUS, 32'h0000000F, 32'h0000001F);
    apb_write(ADDR_CONST_CMD, 32'd1);
    expect_word(address, staged);
    for (int i = 0; i < word_total; i += (word_total + 3) / 4) expect_word(const_addr[i][10:0], const_data[i]);
    check_counters();

    // traffic again, without reloading the constants
    load_thresholds(set_thresh, set_guard);
    feeder_on = 1;
    wait_cycles(200);

    // fit reset during a commit
    old_word = random_word();
    write_word(commit_address, old_word);
    word = random_word();
    stage_word(commit_address, word);
    stop_feeder();
    $display("[%0.0f ns] fit reset during a commit", $realtime);
    fork
      apb_access(1'b1, ADDR_CONST_CMD, 32'd1);
      begin
        wait (apb_in_access);
        @(posedge clk_apb);
        park_few_layer_offer();
        #0.5;
        if (!apb_in_access) fail("the commit ended before the fit reset could cut it");
        assert_fit_reset();
      end
    join
    if (apb_aborted || apb_error !== 1'b1) fail("a commit cut short by the fit reset did not end with pslverr");
    expect_quiet(6, "a commit cut short by the fit reset");
    wait_status_in_reset();
    expect_fit_errors();
    wait_cycles(30);
    release_fit_reset();
    first_access_after_fit_reset();
    wait_drained(200, "first candidate after the second fit reset");
    read_word(commit_address, staged);
    if (staged !== old_word && staged !== word) fail($sformatf("word %03h reads %032h after a cut commit, neither old nor new", commit_address, staged));
    for (int i = word_total - 1; i >= 0; i -= (word_total + 3) / 4) expect_word(const_addr[i][10:0], const_data[i]);

    // a track held on the port at the assertion, and resets across fit-domain accesses
    fit_reset_with_track_held();
    fit_resets_across_accesses(address);

    // traffic after the reset is checked in full
    load_thresholds(set_thresh, set_guard);
    queue_set(0, cand_total < 120 ? cand_total : 120);
    wait_drained(20000, "traffic after the fit reset");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] fit_reset: %0d tracks checked since the last reset", $realtime, track_count);
    report_across_resets("fit_reset");
  endtask

  task automatic run_apb_reset();
    logic [10:0] address;
    logic [127:0] staged;
    logic [127:0] old_word;
    logic [127:0] word;
    logic [31:0] data;
    int unsigned accepted_before;
    prepare("workload");
    spare_address(1, 4'd6, address);
    feeder_next = 0;
    feeder_on = 1;
    wait_cycles(150);

    // APB reset with two parts staged
    staged = random_word();
    stage_word(address, staged, 2);
    @(posedge clk_apb);
    #5.0;
    $display("[%0.0f ns] APB reset with two parts staged", $realtime);
    rst_apb_n = 1'b0;
    accepted_before = accepted_count;
    repeat (5) @(posedge clk_apb);
    #2.0;
    rst_apb_n = 1'b1;
    expect_quiet(9, "the APB reset");

    // the first access starts in the cycle after the release
    apb_free_at = -1.0;
    apb_expect(ADDR_STATUS, 32'd0, 32'h0000001F);
    apb_expect(ADDR_CONST_DATA0, staged[31:0]);
    apb_expect(ADDR_CONST_DATA0 + 12'h004, staged[63:32]);
    apb_write(ADDR_CONST_CMD, 32'd1, 1);
    if (accepted_count == accepted_before) fail("candidates stopped during the APB reset");
    apb_expect(ADDR_THRESH, {16'd0, set_thresh}, 32'h0000FFFF);
    apb_expect(ADDR_GUARD, {15'd0, set_guard}, 32'h0001FFFF);

    // APB reset during a commit
    old_word = random_word();
    write_word(address, old_word);
    word = random_word();
    stage_word(address, word);
    $display("[%0.0f ns] APB reset during a commit", $realtime);
    fork
      apb_access(1'b1, ADDR_CONST_CMD, 32'd1);
      begin
        wait (apb_in_access);
        @(posedge clk_apb);
        #5.0;
        if (!apb_in_access) fail("the commit ended before the APB reset could cut it");
        rst_apb_n = 1'b0;
      end
    join
    if (!apb_aborted) fail("the APB master saw no reset");
    repeat (4) @(posedge clk_apb);
    #2.0;
    rst_apb_n = 1'b1;
    expect_quiet(9, "the APB reset");
    apb_free_at = -1.0;
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'd0, 32'h0000001F);
    apb_write(ADDR_CONST_CMD, 32'd1, 1);
    read_word(address, staged);
    if (staged !== old_word && staged !== word) fail($sformatf("word %03h reads %032h after an aborted commit, neither old nor new", address, staged));

    // staging works again after four parts
    word = random_word();
    write_word(address, word);
    expect_word(address, word);
    expect_word(const_addr[0][10:0], const_data[0]);
    stop_feeder();
    wait_drained(20000, "apb_reset");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] apb_reset: %0d tracks checked across two APB resets", $realtime, track_count);
  endtask

  task automatic run_idle();
    item_t probe;
    item_t item;
    int latency [4];
    int sleeping;
    int set_index;
    int waited;
    logic [10:0] address;
    logic [127:0] word;
    logic [31:0] busy;
    int burst;
    int read_from;
    int read_to;
    prepare("workload");

    // idle with the clock running, from 64 cycles after the last access on
    wait_cycles(64);
    $display("FIGURE idle_from_ns %0.0f", $realtime);
    wait_cycles(100);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    apb_expect(ADDR_PART_BUSY, 32'd0, 32'h0000000F);

    // a lone candidate to each sleeping partition
    for (int part = 0; part < 4; part++) begin
      set_index = -1;
      for (int i = 0; i < cand_total && set_index < 0; i++)
        if (cand_file[i][126:125] == 2'(part)) set_index = i;
      if (set_index >= 0) send_queue.push_back(set_item(set_index));
      else send_queue.push_back(few_layer_item(part));
      wait_drained(300, "lone candidate to a sleeping partition");
      wait_cycles(80);
    end

    // equal latency through every partition
    probe = few_layer_item(0);
    for (int part = 0; part < 4; part++) begin
      item = probe;
      item.data[126:125] = 2'(part);
      item.expect_track[120:119] = 2'(part);
      send_queue.push_back(item);
      wait_drained(300, "latency candidate");
      latency[part] = last_track_cycle - last_accept_cycle;
      wait_cycles(80);
    end
    $display("[%0.0f ns] idle: a lone candidate takes %0d, %0d, %0d and %0d cycles through partitions 0 to 3",
             $realtime, latency[0], latency[1], latency[2], latency[3]);
    for (int part = 1; part < 4; part++)
      if (latency[part] != latency[0])
        fail($sformatf("a lone candidate takes %0d cycles through partition %0d and %0d through partition 0", latency[part], part, latency[0]));

    // PART_BUSY while a partition holds work: six candidates of one partition at full rate, and a
    // read that starts 10 cycles after the last is taken and ends 10 cycles before its track
    // leaves the block, so that the partition holds a candidate or its track throughout the read
    for (int part = 0; part < 4; part++) begin
      burst = 0;
      for (int i = 0; i < cand_total && burst < 6; i++)
        if (cand_file[i][126:125] == 2'(part)) begin
          send_queue.push_back(set_item(i));
          burst++;
        end
      while (burst < 6) begin
        send_queue.push_back(few_layer_item(part));
        burst++;
      end
      while (send_queue.size() > 0 || offer_valid) @(posedge clk_fit);
      wait_cycles(10);
      read_from = cycle;
      apb_read(ADDR_PART_BUSY, busy);
      read_to = cycle;
      wait_drained(2000, "PART_BUSY burst");
      if (last_track_cycle < read_to + 10)
        fail($sformatf("partition %0d's last track left %0d cycles after the PART_BUSY read of cycles %0d to %0d ended, too soon for the check",
                       part, last_track_cycle - read_to, read_from, read_to));
      $display("[%0.0f ns] idle: PART_BUSY read in cycles %0d to %0d, partition %0d's last track %0d cycles later",
               $realtime, read_from, read_to, part, last_track_cycle - read_to);
      if (busy[3:0] !== 4'(1 << part))
        fail($sformatf("PART_BUSY reads %01h while partition %0d holds work and the others have held none for 80 cycles",
                       busy[3:0], part));
      wait_cycles(80);
    end
    $display("[%0.0f ns] idle: PART_BUSY shows each partition busy while it holds work", $realtime);

    // tracks held in the merger while the partition sleeps; six rounds use up the credits if one is lost
    sleeping = 1;
    for (int round = 0; round < 6; round++) begin
      ready_mode = READY_LOW;
      for (int n = 0; n < 300; n++) send_queue.push_back(few_layer_item(n % 3 == 0 ? 0 : (n % 3 == 1 ? 2 : 3)));
      waited = 0;
      while (send_queue.size() > 0 || offer_valid) begin
        wait_cycles(1);
        if (++waited > 3000) fail("candidates not taken while the link is stopped");
      end
      set_index = -1;
      for (int n = 0; n < cand_total && set_index < 0; n++)
        if (cand_file[(round * 7 + n) % cand_total][126:125] == 2'(sleeping)) set_index = (round * 7 + n) % cand_total;
      if (set_index >= 0) send_queue.push_back(set_item(set_index));
      queue_few(sleeping, set_index >= 0 ? 3 : 4);
      wait_cycles(150);
      ready_mode = READY_HIGH;
      wait_drained(3000, $sformatf("merger round %0d", round));
      wait_cycles(40);
    end

    // constant write to a sleeping partition, then readback
    wait_cycles(80);
    spare_address(3, 4'd5, address);
    word = random_word();
    write_word(address, word);
    wait_cycles(80);
    expect_word(address, word);
    wait_cycles(80);
    expect_word(const_addr[word_total - 1][10:0], const_data[word_total - 1]);

    // wake all for a short burst
    queue_set(0, cand_total < 60 ? cand_total : 60);
    wait_drained(10000, "burst after idle");
    wait_cycles(100);
    check_counters();
    $display("[%0.0f ns] idle: %0d tracks checked", $realtime, track_count);
  endtask

  // Pulse the fit reset between two edges, after the given number of edges
  task automatic pulse_fit_reset(input int edges);
    repeat (edges) @(posedge clk_fit);
    #1.0;
    assert_fit_reset();
    #4.0;
    rst_fit_n = 1'b1;
  endtask

  task automatic run_test_mode();
    logic [15:0] thresh;
    logic [16:0] guard;
    prepare("workload");

    // fit candidates on the test clocks
    queue_set(0, 120);
    wait_drained(20000, "test_mode");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] test_mode: %0d tracks checked on the test clocks", $realtime, track_count);

    // reset between two edges while the partitions fit: no candidate taken before it leaves a
    // track after it, and the candidates still queued are fitted as before
    for (int round = 0; round < 3; round++) begin
      queue_set(240 + 40 * round, 40);
      wait_cycles(8 + random_below(24));
      pulse_fit_reset(0);
      first_access_after_fit_reset();
      wait_drained(20000, "test_mode after a fit reset in mid-traffic");
      wait_cycles(20);
      check_counters();
    end
    $display("[%0.0f ns] test_mode: %0d tracks checked since a fit reset in mid-traffic", $realtime, track_count);

    // reset between two edges just after each write
    for (int edges = 0; edges < 3; edges++) begin
      thresh = THRESH_RESET + 16'd1 + 16'(random_below(4000));
      apb_write(ADDR_THRESH, {16'd0, thresh});
      pulse_fit_reset(edges);
      first_access_after_fit_reset();
      apb_expect(ADDR_THRESH, {16'd0, THRESH_RESET}, 32'h0000FFFF);

      guard = GUARD_RESET + 17'd1 + 17'(random_below(4000));
      apb_write(ADDR_GUARD, {15'd0, guard});
      pulse_fit_reset(edges);
      first_access_after_fit_reset();
      apb_expect(ADDR_GUARD, {15'd0, GUARD_RESET}, 32'h0001FFFF);
      $display("[%0.0f ns] test_mode: THRESH and GUARD cleared by a fit reset %0d edges after their write", $realtime, edges);
    end

    // fit again on the kept constants
    load_thresholds(set_thresh, set_guard);
    queue_set(120, 120);
    wait_drained(20000, "test_mode after the fit resets");
    wait_cycles(20);
    check_counters();
    $display("[%0.0f ns] test_mode: %0d tracks checked since the last fit reset", $realtime, track_count);
  endtask

  // Main sequence
  bit started = 0;

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    int unsigned seed;
    realtime limit;
    string known;
    bit found = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) rng_state = seed * 32'h9E3779B9 + 1;
    known = " workload peak one_partition backpressure missing guard apb fit_reset apb_reset idle test_mode ";
    limit = 3.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: no verdict after %0.0f ns", limit));
      end
    join_none
    $display("[%0.0f ns] test %s, clk_fit period %0.4f ns, cases from %s", $realtime, test_name, fit_period, case_root);
    power_up();
    started = 1;
    for (int i = 0; i + test_name.len() + 2 <= known.len(); i++)
      if (known.substr(i, i + test_name.len() + 1) == {" ", test_name, " "}) found = 1;
    if (!found) fail($sformatf("unknown test %s", test_name));
  end

  // One process a run, so that the code generated for each stays small
  initial begin : workload_run
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      pass();
    end
  end

  initial begin : peak_run
    wait (started);
    if (test_name == "peak") begin
      prepare("peak");
      run_set_once("peak", cand_total * 100 + 2000);
      run_lone_rejections();
      run_reset_at_c_update(3);
      pass();
    end
  end

  initial begin : one_partition_run
    wait (started);
    if (test_name == "one_partition") begin
      run_one_partition();
      pass();
    end
  end

  initial begin : backpressure_run
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      pass();
    end
  end

  initial begin : missing_run
    wait (started);
    if (test_name == "missing") begin
      prepare("missing");
      run_set_once("missing", cand_total * 100 + 2000);
      run_rounding_probes("missing");
      pass();
    end
  end

  initial begin : guard_run
    wait (started);
    if (test_name == "guard") begin
      prepare("guard");
      run_set_once("guard", cand_total * 100 + 2000);
      pass();
    end
  end

  initial begin : apb_run
    wait (started);
    if (test_name == "apb") begin
      run_apb();
      pass();
    end
  end

  initial begin : fit_reset_run
    wait (started);
    if (test_name == "fit_reset") begin
      run_fit_reset();
      pass();
    end
  end

  initial begin : apb_reset_run
    wait (started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      pass();
    end
  end

  initial begin : idle_run
    wait (started);
    if (test_name == "idle") begin
      run_idle();
      pass();
    end
  end

  initial begin : test_mode_run
    wait (started);
    if (test_name == "test_mode") begin
      run_test_mode();
      pass();
    end
  end

endmodule
