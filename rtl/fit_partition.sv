// Fitting partition

module fit_partition #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic [127:0] cand_data,
  output logic         cand_credit,
  output logic         trk_valid,
  output logic [127:0] trk_data,
  input  logic         trk_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [8:0]   cfg_addr,
  input  logic [127:0] cfg_wdata,
  input  logic [15:0]  cfg_thresh,
  input  logic [16:0]  cfg_guard,
  output logic         cfg_done,
  output logic [127:0] cfg_rdata,
  output logic         stat_busy,
  output logic         stat_tracks,
  output logic [1:0]   stat_rejects,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         cand_valid_pin;
  logic [127:0] cand_data_pin;
  logic         trk_credit_pin;
  logic         cfg_valid_pin;
  logic         cfg_write_pin;
  logic [8:0]   cfg_addr_pin;
  logic [127:0] cfg_wdata_pin;
  logic [15:0]  cfg_thresh_pin;
  logic [16:0]  cfg_guard_pin;

  logic         prefetch_valid;
  logic [127:0] prefetch_data;
  logic         prefetch_take;
  logic         const_rd_en;
  logic [8:0]   const_rd_addr;
  logic         const_rd_ready;
  logic         const_rd_valid;
  logic [127:0] const_rd_data;
  logic         track_valid;
  logic [127:0] track_data;
  logic         track_ready;
  logic         engine_busy;
  logic         buffer_busy;
  logic         store_busy;
  logic         output_busy;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_pin <= 1'b0;
      trk_credit_pin <= 1'b0;
      cfg_valid_pin <= 1'b0;
    end else begin
      cand_valid_pin <= cand_valid;
      trk_credit_pin <= trk_credit;
      cfg_valid_pin <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_data_pin <= cand_data;
    cfg_thresh_pin <= cfg_thresh;
    cfg_guard_pin <= cfg_guard;
  end

  // Keep a configuration request until it is done
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_write_pin <= cfg_write;
      cfg_addr_pin <= cfg_addr;
      cfg_wdata_pin <= cfg_wdata;
    end
  end

  candidate_buffer u_candidate_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (cand_valid_pin),
    .write_data  (cand_data_pin),
    .cand_valid  (prefetch_valid),
    .cand_data   (prefetch_data),
    .cand_take   (prefetch_take),
    .cand_credit (cand_credit),
    .busy        (buffer_busy)
  );

  constant_store u_constant_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .const_rd_en    (const_rd_en),
    .const_rd_addr  (const_rd_addr),
    .const_rd_ready (const_rd_ready),
    .const_rd_valid (const_rd_valid),
    .const_rd_data  (const_rd_data),
    .cfg_valid      (cfg_valid_pin),
    .cfg_write      (cfg_write_pin),
    .cfg_addr       (cfg_addr_pin),
    .cfg_wdata      (cfg_wdata_pin),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .busy           (store_busy)
  );

  fit_engine #(
    .LANES (LANES)
  ) u_fit_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand_valid     (prefetch_valid),
    .cand_data      (prefetch_data),
    .cand_take      (prefetch_take),
    .const_rd_en    (const_rd_en),
    .const_rd_addr  (const_rd_addr),
    .const_rd_ready (const_rd_ready),
    .const_rd_valid (const_rd_valid),
    .const_rd_data  (const_rd_data),
    .thresh         (cfg_thresh_pin),
    .guard          (cfg_guard_pin),
    .trk_valid      (track_valid),
    .trk_data       (track_data),
    .trk_ready      (track_ready),
    .busy           (engine_busy)
  );

  track_output u_track_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .track_valid  (track_valid),
    .track_data   (track_data),
    .track_ready  (track_ready),
    .trk_credit   (trk_credit_pin),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .stat_tracks  (stat_tracks),
    .stat_rejects (stat_rejects),
    .busy         (output_busy)
  );

  // Report any held or pending work, one cycle ahead of every pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= cand_valid_pin | trk_credit_pin | buffer_busy | store_busy | engine_busy | output_busy;
    end
  end

  // Tie the chain ends until they are stitched
  assign scan_out = 5'd0;

endmodule
