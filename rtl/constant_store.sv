// Constant store

module constant_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         const_rd_en,
  input  logic [8:0]   const_rd_addr,
  output logic         const_rd_ready,
  output logic         const_rd_valid,
  output logic [127:0] const_rd_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [8:0]   cfg_addr,
  input  logic [127:0] cfg_wdata,
  output logic         cfg_done,
  output logic [127:0] cfg_rdata,
  output logic         busy
);

  localparam logic [3:0] LAST_WAIT = 4'd15;

  logic         engine_accept;
  logic         config_pending;
  logic         config_issue;
  logic         config_waiting;
  logic [3:0]   wait_count;
  logic         memory_enable;
  logic         memory_write;
  logic [8:0]   memory_address;
  logic         engine_access;
  logic         engine_macro;
  logic         config_access;
  logic         config_macro;
  logic         config_word;
  logic [127:0] read_data;

  // Give configuration a slot the engine leaves free
  assign engine_accept = const_rd_en & const_rd_ready;
  assign config_pending = cfg_valid | config_waiting;
  assign config_issue = config_pending & ~engine_accept;

  // Waiting request and its age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_waiting <= 1'b0;
      wait_count <= 4'd0;
      const_rd_ready <= 1'b1;
    end else begin
      config_waiting <= config_pending & engine_accept;
      if (config_issue) begin
        wait_count <= 4'd0;
      end else if (config_pending) begin
        wait_count <= wait_count + 4'd1;
      end
      const_rd_ready <= !(config_pending && engine_accept && (wait_count == LAST_WAIT));
    end
  end

  // Control registers in front of the macros
  // The reset is taken on the clock edge, so that A_MEN and A_WEN change only with
  // A_CLK and the constants survive a fit reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= engine_accept | config_issue;
      memory_write <= config_issue & cfg_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_access <= 1'b0;
      config_access <= 1'b0;
    end else begin
      engine_access <= engine_accept;
      config_access <= config_issue;
    end
  end

  // Address register in front of the macros
  always_ff @(posedge clk) begin
    if (engine_accept) begin
      memory_address <= const_rd_addr;
    end else begin
      memory_address <= cfg_addr;
    end
  end

  sram_512x64 u_memory_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (cfg_wdata[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_512x64 u_memory_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (cfg_wdata[127:64]),
    .read_data  (read_data[127:64])
  );

  // Capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    const_rd_data <= read_data;
  end

  // Track both kinds of access down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_macro <= 1'b0;
      const_rd_valid <= 1'b0;
      config_macro <= 1'b0;
      config_word <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      engine_macro <= engine_access;
      const_rd_valid <= engine_macro;
      config_macro <= config_access;
      config_word <= config_macro;
      cfg_done <= config_word;
    end
  end

  // Return the word of a configuration access
  always_ff @(posedge clk) begin
    if (config_word) begin
      cfg_rdata <= const_rd_data;
    end
  end

  assign busy = config_pending | config_access | config_macro | config_word | cfg_done | engine_access | engine_macro | const_rd_valid;

endmodule
