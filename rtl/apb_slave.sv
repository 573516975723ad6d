// APB slave and constant staging

module apb_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fit_active,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         request,
  input  logic         acknowledge,
  output logic [2:0]   request_code,
  output logic         request_write,
  output logic [16:0]  request_wdata,
  output logic [127:0] const_word,
  output logic [10:0]  const_address,
  input  logic [127:0] response
);

  localparam logic [2:0] CODE_THRESH = 3'd0;
  localparam logic [2:0] CODE_GUARD = 3'd1;
  localparam logic [2:0] CODE_PART_BUSY = 3'd2;
  localparam logic [2:0] CODE_CAND_COUNT = 3'd3;
  localparam logic [2:0] CODE_TRK_COUNT = 3'd4;
  localparam logic [2:0] CODE_REJ_COUNT = 3'd5;
  localparam logic [2:0] CODE_COMMIT = 3'd6;
  localparam logic [2:0] CODE_READ = 3'd7;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_THRESH = 10'h004;
  localparam logic [9:0] WORD_GUARD = 10'h005;
  localparam logic [9:0] WORD_PART_BUSY = 10'h006;
  localparam logic [9:0] WORD_CAND_COUNT = 10'h007;
  localparam logic [9:0] WORD_TRK_COUNT = 10'h008;
  localparam logic [9:0] WORD_REJ_COUNT = 10'h009;
  localparam logic [9:0] WORD_CONST_DATA = 10'h010;
  localparam logic [9:0] WORD_CONST_ADDR = 10'h014;
  localparam logic [9:0] WORD_CONST_CMD = 10'h015;
  localparam logic [9:0] WORD_CONST_RDATA = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h47544601;
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;
  localparam logic [2:0]  QUIET_LAST = 3'd5;

  typedef enum logic [1:0] {
    STATE_QUIET,
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RELEASE
  } state_t;

  state_t       state;
  logic [2:0]   quiet_count;
  logic [3:0]   written;
  logic [127:0] const_rdata;
  logic         acknowledge_seen;
  logic         fit_running;
  logic         access;
  logic [9:0]   word;
  logic         fit_register;
  logic         command_error;
  logic         needs_handshake;
  logic [2:0]   access_code;
  logic [31:0]  local_value;
  logic         local_access;
  logic         finish;
  logic         finish_error;
  logic [31:0]  finish_value;
  logic         start;

  // Bring the acknowledge and the fit domain's state into this domain as data
  // Neither synchronizer is cleared by the fit reset, so that its assertion changes no
  // register of this domain between clk edges. The fit side stays inactive after a reset
  // for long enough that even a short one is seen here.
  sync_2ff u_sync_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_sync_fit_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fit_active),
    .data_out (fit_running)
  );

  assign access = apb_psel && apb_penable && !apb_pready;
  assign word = apb_paddr[11:2];

  // Decode fit-domain registers and their commands
  always_comb begin
    fit_register = 1'b1;
    command_error = 1'b0;
    needs_handshake = 1'b1;
    access_code = CODE_THRESH;
    case (word)
      WORD_THRESH: access_code = CODE_THRESH;
      WORD_GUARD: access_code = CODE_GUARD;
      WORD_PART_BUSY: access_code = CODE_PART_BUSY;
      WORD_CAND_COUNT: access_code = CODE_CAND_COUNT;
      WORD_TRK_COUNT: access_code = CODE_TRK_COUNT;
      WORD_REJ_COUNT: access_code = CODE_REJ_COUNT;
      WORD_CONST_CMD: begin
        if (apb_pwdata == COMMAND_READ) begin
          access_code = CODE_READ;
        end else begin
          access_code = CODE_COMMIT;
        end
        command_error = apb_pwrite && (apb_pwdata != COMMAND_READ) && ((apb_pwdata != COMMAND_COMMIT) || (written != 4'hF));
        needs_handshake = apb_pwrite;
      end
      default: fit_register = 1'b0;
    endcase
    if ((word != WORD_THRESH) && (word != WORD_GUARD) && (word != WORD_CONST_CMD) && apb_pwrite) begin
      needs_handshake = 1'b0;
    end
  end

  // Read the registers of this domain
  always_comb begin
    case (word)
      WORD_ID: local_value = ID_VALUE;
      WORD_STATUS: local_value = {27'd0, !fit_running, written};
      WORD_CONST_DATA: local_value = const_word[31:0];
      WORD_CONST_DATA + 10'd1: local_value = const_word[63:32];
      WORD_CONST_DATA + 10'd2: local_value = const_word[95:64];
      WORD_CONST_DATA + 10'd3: local_value = const_word[127:96];
      WORD_CONST_ADDR: local_value = {21'd0, const_address};
      WORD_CONST_RDATA: local_value = const_rdata[31:0];
      WORD_CONST_RDATA + 10'd1: local_value = const_rdata[63:32];
      WORD_CONST_RDATA + 10'd2: local_value = const_rdata[95:64];
      WORD_CONST_RDATA + 10'd3: local_value = const_rdata[127:96];
      default: local_value = 32'd0;
    endcase
  end

  // Decide how the current access ends
  always_comb begin
    local_access = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_value = 32'd0;
    start = 1'b0;
    if (access && (state == STATE_REQUEST)) begin
      if (!fit_running) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (acknowledge_seen) begin
        finish = 1'b1;
        finish_value = apb_pwrite ? 32'd0 : response[31:0];
      end
    end else if (access && (state != STATE_QUIET)) begin
      if (!fit_register) begin
        local_access = 1'b1;
        finish = 1'b1;
        finish_value = apb_pwrite ? 32'd0 : local_value;
      end else if (!fit_running || command_error) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (!needs_handshake) begin
        finish = 1'b1;
      end else if (state == STATE_IDLE) begin
        start = 1'b1;
      end
    end
  end

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_QUIET;
      quiet_count <= 3'd0;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_QUIET: begin
          // Wait for six cycles of low acknowledge, since the fit side may still acknowledge a request withdrawn by a reset
          if (acknowledge_seen) begin
            quiet_count <= 3'd0;
          end else if (quiet_count == QUIET_LAST) begin
            quiet_count <= 3'd0;
            state <= STATE_IDLE;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end
        STATE_IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (finish && finish_error) begin
            request <= 1'b0;
            state <= STATE_QUIET;
          end else if (finish) begin
            request <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Payload, held through the handshake and kept over an APB reset
  always_ff @(posedge clk) begin
    if (start) begin
      request_code <= access_code;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[16:0];
    end
  end

  // Staged constant word and its address
  always_ff @(posedge clk) begin
    if (local_access && apb_pwrite && (word == WORD_CONST_DATA)) begin
      const_word[31:0] <= apb_pwdata;
    end
    if (local_access && apb_pwrite && (word == WORD_CONST_DATA + 10'd1)) begin
      const_word[63:32] <= apb_pwdata;
    end
    if (local_access && apb_pwrite && (word == WORD_CONST_DATA + 10'd2)) begin
      const_word[95:64] <= apb_pwdata;
    end
    if (local_access && apb_pwrite && (word == WORD_CONST_DATA + 10'd3)) begin
      const_word[127:96] <= apb_pwdata;
    end
    if (local_access && apb_pwrite && (word == WORD_CONST_ADDR)) begin
      const_address <= apb_pwdata[10:0];
    end
  end

  // Part-written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 4'd0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (local_access && apb_pwrite && (word == WORD_CONST_DATA + 10'(part))) begin
          written[part] <= 1'b1;
        end
      end
      if ((state == STATE_REQUEST) && finish && !finish_error && (request_code == CODE_COMMIT)) begin
        written <= 4'd0;
      end
    end
  end

  // Word of the last constant read
  always_ff @(posedge clk) begin
    if ((state == STATE_REQUEST) && finish && !finish_error && (request_code == CODE_READ)) begin
      const_rdata <= response;
    end
  end

  // Registered response to the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish && finish_error;
      apb_prdata <= finish_value;
    end
  end

endmodule
