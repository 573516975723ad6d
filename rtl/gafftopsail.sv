// Gafftopsail-TF top level

module gafftopsail (
  input  logic         clk_fit,
  input  logic         clk_apb,
  input  logic         clk_scan_top,
  input  logic         clk_scan_p0,
  input  logic         clk_scan_p1,
  input  logic         clk_scan_p2,
  input  logic         clk_scan_p3,
  input  logic         rst_fit_n,
  input  logic         rst_apb_n,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data,
  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [127:0] trk_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic              clk_top;
  logic              clk_apb_root;
  logic [3:0]        clk_part;
  logic              rst_fit_sync_n;
  logic              rst_fit_port_n;
  logic              rst_apb_sync_n;
  logic              cand_ready_core;
  logic              trk_valid_core;

  logic [3:0]        part_cand_valid;
  logic [3:0][127:0] part_cand_data;
  logic [3:0]        part_cand_credit;
  logic [3:0]        part_trk_valid;
  logic [3:0][127:0] part_trk_data;
  logic [3:0]        part_trk_credit;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [8:0]        cfg_addr;
  logic [127:0]      cfg_wdata;
  logic [15:0]       cfg_thresh;
  logic [16:0]       cfg_guard;
  logic [3:0]        part_cfg_done;
  logic [3:0][127:0] part_cfg_rdata;
  logic [3:0]        part_stat_busy;
  logic [3:0]        part_stat_tracks;
  logic [3:0][1:0]   part_stat_rejects;

  logic [3:0]        part_busy;
  logic [3:0]        candidate_waiting;
  logic [3:0]        config_waiting;
  logic [31:0]       cand_count;
  logic [31:0]       trk_count;
  logic [31:0]       rej_count;
  logic              merged_valid;
  logic [127:0]      merged_data;
  logic              buffer_space;

  logic              request;
  logic              acknowledge;
  logic              fit_active;
  logic [2:0]        request_code;
  logic              request_write;
  logic [16:0]       request_wdata;
  logic [127:0]      const_word;
  logic [10:0]       const_address;
  logic [127:0]      response;

  clock_control u_clock_control (
    .clk_fit           (clk_fit),
    .clk_apb           (clk_apb),
    .clk_scan_top      (clk_scan_top),
    .clk_scan_part     ({clk_scan_p3, clk_scan_p2, clk_scan_p1, clk_scan_p0}),
    .rst_fit_n         (rst_fit_n),
    .rst_apb_n         (rst_apb_n),
    .test_mode         (test_mode),
    .clk_top           (clk_top),
    .clk_apb_root      (clk_apb_root),
    .clk_part          (clk_part),
    .rst_fit_sync_n    (rst_fit_sync_n),
    .rst_fit_port_n    (rst_fit_port_n),
    .rst_apb_sync_n    (rst_apb_sync_n),
    .part_stat_busy    (part_stat_busy),
    .part_busy         (part_busy),
    .cand_presented    (part_cand_valid),
    .credit_presented  (part_trk_credit),
    .config_presented  (cfg_valid),
    .candidate_waiting (candidate_waiting),
    .config_waiting    (config_waiting),
    .part_cand_credit  (part_cand_credit),
    .part_trk_valid    (part_trk_valid),
    .part_cfg_done     (part_cfg_done),
    .part_stat_tracks  (part_stat_tracks)
  );

  cand_distributor u_cand_distributor (
    .clk               (clk_top),
    .rst_n             (rst_fit_sync_n),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready_core),
    .cand_data         (cand_data),
    .part_cand_valid   (part_cand_valid),
    .part_cand_data    (part_cand_data),
    .part_cand_credit  (part_cand_credit),
    .candidate_waiting (candidate_waiting),
    .cand_count        (cand_count)
  );

  track_merger u_track_merger (
    .clk               (clk_top),
    .rst_n             (rst_fit_sync_n),
    .part_trk_valid    (part_trk_valid),
    .part_trk_data     (part_trk_data),
    .part_trk_credit   (part_trk_credit),
    .part_stat_tracks  (part_stat_tracks),
    .part_stat_rejects (part_stat_rejects),
    .merged_valid      (merged_valid),
    .merged_data       (merged_data),
    .buffer_space      (buffer_space),
    .scan_en           (scan_en),
    .trk_count         (trk_count),
    .rej_count         (rej_count)
  );

  track_buffer u_track_buffer (
    .clk       (clk_top),
    .rst_n     (rst_fit_sync_n),
    .scan_en   (scan_en),
    .in_valid  (merged_valid),
    .in_data   (merged_data),
    .space     (buffer_space),
    .trk_valid (trk_valid_core),
    .trk_ready (trk_ready),
    .trk_data  (trk_data)
  );

  apb_slave u_apb_slave (
    .clk           (clk_apb_root),
    .rst_n         (rst_apb_sync_n),
    .fit_active    (fit_active),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .acknowledge   (acknowledge),
    .request_code  (request_code),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .const_word    (const_word),
    .const_address (const_address),
    .response      (response)
  );

  config_regs u_config_regs (
    .clk            (clk_top),
    .rst_n          (rst_fit_sync_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .active         (fit_active),
    .request_code   (request_code),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .const_word     (const_word),
    .const_address  (const_address),
    .response       (response),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_thresh     (cfg_thresh),
    .cfg_guard      (cfg_guard),
    .cfg_done       (part_cfg_done),
    .cfg_rdata      (part_cfg_rdata),
    .config_waiting (config_waiting),
    .part_busy      (part_busy),
    .cand_count     (cand_count),
    .trk_count      (trk_count),
    .rej_count      (rej_count)
  );

  // Partitions, sector bits [6:5] = 0 to 3
  fit_partition u_part0 (
    .clk          (clk_part[0]),
    .rst_n        (rst_fit_sync_n),
    .cand_valid   (part_cand_valid[0]),
    .cand_data    (part_cand_data[0]),
    .cand_credit  (part_cand_credit[0]),
    .trk_valid    (part_trk_valid[0]),
    .trk_data     (part_trk_data[0]),
    .trk_credit   (part_trk_credit[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_thresh   (cfg_thresh),
    .cfg_guard    (cfg_guard),
    .cfg_done     (part_cfg_done[0]),
    .cfg_rdata    (part_cfg_rdata[0]),
    .stat_busy    (part_stat_busy[0]),
    .stat_tracks  (part_stat_tracks[0]),
    .stat_rejects (part_stat_rejects[0]),
    .scan_in      (scan_in[8:4]),
    .scan_out     (scan_out[8:4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fit_partition u_part1 (
    .clk          (clk_part[1]),
    .rst_n        (rst_fit_sync_n),
    .cand_valid   (part_cand_valid[1]),
    .cand_data    (part_cand_data[1]),
    .cand_credit  (part_cand_credit[1]),
    .trk_valid    (part_trk_valid[1]),
    .trk_data     (part_trk_data[1]),
    .trk_credit   (part_trk_credit[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_thresh   (cfg_thresh),
    .cfg_guard    (cfg_guard),
    .cfg_done     (part_cfg_done[1]),
    .cfg_rdata    (part_cfg_rdata[1]),
    .stat_busy    (part_stat_busy[1]),
    .stat_tracks  (part_stat_tracks[1]),
    .stat_rejects (part_stat_rejects[1]),
    .scan_in      (scan_in[13:9]),
    .scan_out     (scan_out[13:9]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fit_partition u_part2 (
    .clk          (clk_part[2]),
    .rst_n        (rst_fit_sync_n),
    .cand_valid   (part_cand_valid[2]),
    .cand_data    (part_cand_data[2]),
    .cand_credit  (part_cand_credit[2]),
    .trk_valid    (part_trk_valid[2]),
    .trk_data     (part_trk_data[2]),
    .trk_credit   (part_trk_credit[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_thresh   (cfg_thresh),
    .cfg_guard    (cfg_guard),
    .cfg_done     (part_cfg_done[2]),
    .cfg_rdata    (part_cfg_rdata[2]),
    .stat_busy    (part_stat_busy[2]),
    .stat_tracks  (part_stat_tracks[2]),
    .stat_rejects (part_stat_rejects[2]),
    .scan_in      (scan_in[18:14]),
    .scan_out     (scan_out[18:14]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  fit_partition u_part3 (
    .clk          (clk_part[3]),
    .rst_n        (rst_fit_sync_n),
    .cand_valid   (part_cand_valid[3]),
    .cand_data    (part_cand_data[3]),
    .cand_credit  (part_cand_credit[3]),
    .trk_valid    (part_trk_valid[3]),
    .trk_data     (part_trk_data[3]),
    .trk_credit   (part_trk_credit[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_thresh   (cfg_thresh),
    .cfg_guard    (cfg_guard),
    .cfg_done     (part_cfg_done[3]),
    .cfg_rdata    (part_cfg_rdata[3]),
    .stat_busy    (part_stat_busy[3]),
    .stat_tracks  (part_stat_tracks[3]),
    .stat_rejects (part_stat_rejects[3]),
    .scan_in      (scan_in[23:19]),
    .scan_out     (scan_out[23:19]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // Tie the top chain ends until they are stitched
  assign scan_out[3:0] = 4'd0;

  // Drop both handshakes at the assertion, ahead of the logic's reset on the next edge
  assign cand_ready = cand_ready_core & rst_fit_port_n;
  assign trk_valid = trk_valid_core & rst_fit_port_n;

endmodule
