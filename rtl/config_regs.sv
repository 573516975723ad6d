// Fit-domain configuration registers

module config_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,
  output logic               acknowledge,
  output logic               active,
  input  logic [2:0]         request_code,
  input  logic               request_write,
  input  logic [16:0]        request_wdata,
  input  logic [127:0]       const_word,
  input  logic [10:0]        const_address,
  output logic [127:0]       response,
  output logic [3:0]         cfg_valid,
  output logic               cfg_write,
  output logic [8:0]         cfg_addr,
  output logic [127:0]       cfg_wdata,
  output logic [15:0]        cfg_thresh,
  output logic [16:0]        cfg_guard,
  input  logic [3:0]         cfg_done,
  input  logic [3:0][127:0]  cfg_rdata,
  output logic [3:0]         config_waiting,
  input  logic [3:0]         part_busy,
  input  logic [31:0]        cand_count,
  input  logic [31:0]        trk_count,
  input  logic [31:0]        rej_count
);

  localparam logic [2:0] CODE_THRESH = 3'd0;
  localparam logic [2:0] CODE_GUARD = 3'd1;
  localparam logic [2:0] CODE_PART_BUSY = 3'd2;
  localparam logic [2:0] CODE_CAND_COUNT = 3'd3;
  localparam logic [2:0] CODE_TRK_COUNT = 3'd4;
  localparam logic [2:0] CODE_REJ_COUNT = 3'd5;
  localparam logic [2:0] CODE_COMMIT = 3'd6;
  localparam logic [2:0] CODE_READ = 3'd7;

  localparam logic [15:0] THRESH_RESET = 16'd144;
  // Stay inactive after a reset for longer than the APB side takes to see it and withdraw
  // a request (four clk_apb edges, 160 ns) and this side takes to see the request fall
  localparam logic [4:0]  SETTLE_CYCLES = 5'd24;
  localparam logic [16:0] GUARD_RESET = 17'd16;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CONFIG,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        constant_access;
  logic [1:0]  target;
  logic        aborted;
  logic        target_done;
  logic [31:0] register_value;
  logic [4:0]  settle_count;

  sync_2ff u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign constant_access = (request_code == CODE_COMMIT) || (request_code == CODE_READ);
  assign target_done = cfg_done[target];

  // Select the register to read
  always_comb begin
    case (request_code)
      CODE_THRESH: register_value = {16'd0, cfg_thresh};
      CODE_GUARD: register_value = {15'd0, cfg_guard};
      CODE_PART_BUSY: register_value = {28'd0, part_busy};
      CODE_CAND_COUNT: register_value = cand_count;
      CODE_TRK_COUNT: register_value = trk_count;
      CODE_REJ_COUNT: register_value = rej_count;
      default: register_value = 32'd0;
    endcase
  end

  // Report the domain active once it has settled after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= SETTLE_CYCLES;
      active <= 1'b0;
    end else begin
      if (settle_count != 5'd0) begin
        settle_count <= settle_count - 5'd1;
      end
      active <= settle_count == 5'd0;
    end
  end

  // Perform one request per handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      aborted <= 1'b0;
      target <= 2'd0;
      cfg_valid <= 4'd0;
      cfg_thresh <= THRESH_RESET;
      cfg_guard <= GUARD_RESET;
    end else begin
      cfg_valid <= 4'd0;
      case (state)
        STATE_IDLE: begin
          if (request_seen && active && constant_access) begin
            cfg_valid <= 4'd1 << const_address[10:9];
            target <= const_address[10:9];
            aborted <= 1'b0;
            state <= STATE_CONFIG;
          end else if (request_seen && active) begin
            if (request_write && (request_code == CODE_THRESH)) begin
              cfg_thresh <= request_wdata[15:0];
            end
            if (request_write && (request_code == CODE_GUARD)) begin
              cfg_guard <= request_wdata[16:0];
            end
            acknowledge <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_CONFIG: begin
          // Finish the partition access even when the request was withdrawn
          if (target_done && (aborted || !request_seen)) begin
            state <= STATE_IDLE;
          end else if (target_done) begin
            acknowledge <= 1'b1;
            state <= STATE_DONE;
          end else if (!request_seen) begin
            aborted <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the payload of a constant access
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request_seen && active && constant_access) begin
      cfg_write <= request_code == CODE_COMMIT;
      cfg_addr <= const_address[8:0];
      cfg_wdata <= const_word;
    end
  end

  // Response held stable while acknowledged
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request_seen && active && !constant_access) begin
      response <= {96'd0, register_value};
    end else if ((state == STATE_CONFIG) && target_done) begin
      response <= cfg_rdata[target];
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      config_waiting[part] = (state == STATE_CONFIG) && (target == part[1:0]);
    end
  end

endmodule
