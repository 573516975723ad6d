// Clocks, root gates and reset synchronizers

module clock_control (
  input  logic       clk_fit,
  input  logic       clk_apb,
  input  logic       clk_scan_top,
  input  logic [3:0] clk_scan_part,
  input  logic       rst_fit_n,
  input  logic       rst_apb_n,
  input  logic       test_mode,
  output logic       clk_top,
  output logic       clk_apb_root,
  output logic [3:0] clk_part,
  output logic       rst_fit_sync_n,
  output logic       rst_fit_port_n,
  output logic       rst_apb_sync_n,
  input  logic [3:0] part_stat_busy,
  output logic [3:0] part_busy,
  input  logic [3:0] cand_presented,
  input  logic [3:0] credit_presented,
  input  logic [3:0] config_presented,
  input  logic [3:0] candidate_waiting,
  input  logic [3:0] config_waiting,
  input  logic [3:0] part_cand_credit,
  input  logic [3:0] part_trk_valid,
  input  logic [3:0] part_cfg_done,
  input  logic [3:0] part_stat_tracks
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic [3:0]      clk_part_root;
  logic [3:0]      transfer;
  logic [3:0][2:0] recent_count;
  logic [2:0]      release_count;
  logic [3:0]      gate_enable;
  logic            port_sync_n;

  // Select the test clocks in test mode
  clock_mux u_clock_mux_top (
    .clk_main    (clk_fit),
    .clk_test    (clk_scan_top),
    .test_select (test_mode),
    .clk_out     (clk_top)
  );

  clock_mux u_clock_mux_apb (
    .clk_main    (clk_apb),
    .clk_test    (clk_scan_top),
    .test_select (test_mode),
    .clk_out     (clk_apb_root)
  );

  // Synchronize each reset in its own domain
  // The fit domain's reset is asserted on a clock edge, so that no SRAM pin or partition
  // input changes between edges and the constant SRAMs keep their contents.
  reset_sync #(
    .ASSERT_ON_EDGE (1'b1)
  ) u_reset_sync_fit (
    .clk        (clk_top),
    .rst_n      (rst_fit_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_fit_sync_n)
  );

  // Hold the fit ports' handshakes low from the assertion itself
  // In test mode the reset port clears their registers directly, so the gate stays open
  // and no path runs from the reset port to an output.
  reset_sync u_reset_sync_port (
    .clk        (clk_top),
    .rst_n      (rst_fit_n),
    .test_mode  (1'b0),
    .rst_sync_n (port_sync_n)
  );

  assign rst_fit_port_n = port_sync_n | test_mode;

  reset_sync u_reset_sync_apb (
    .clk        (clk_apb_root),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // Note every transfer with a partition, either way
  assign transfer = cand_presented | credit_presented | config_presented | part_cand_credit | part_trk_valid | part_cfg_done | part_stat_tracks;

  always_ff @(posedge clk_top or negedge rst_fit_sync_n) begin
    if (!rst_fit_sync_n) begin
      part_busy <= 4'd0;
      recent_count <= '0;
      release_count <= HOLD_CYCLES;
    end else begin
      part_busy <= part_stat_busy;
      for (int part = 0; part < 4; part++) begin
        if (transfer[part]) begin
          recent_count[part] <= HOLD_CYCLES;
        end else if (recent_count[part] != 3'd0) begin
          recent_count[part] <= recent_count[part] - 3'd1;
        end
      end
      if (release_count != 3'd0) begin
        release_count <= release_count - 3'd1;
      end
    end
  end

  // Enable each root gate for the next edge
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      gate_enable[part] = part_busy[part] | cand_presented[part] | credit_presented[part] | config_presented[part] | candidate_waiting[part] | config_waiting[part] | (recent_count[part] != 3'd0) | (release_count != 3'd0);
    end
  end

  for (genvar part = 0; part < 4; part++) begin : gen_part_clock
    clock_mux u_clock_mux (
      .clk_main    (clk_fit),
      .clk_test    (clk_scan_part[part]),
      .test_select (test_mode),
      .clk_out     (clk_part_root[part])
    );

    clock_gate u_clock_gate (
      .clk         (clk_part_root[part]),
      .enable      (gate_enable[part]),
      .test_enable (test_mode),
      .clk_gated   (clk_part[part])
    );
  end

endmodule
