// Fit engine

module fit_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic [127:0] cand_data,
  output logic         cand_take,
  output logic         const_rd_en,
  output logic [8:0]   const_rd_addr,
  input  logic         const_rd_ready,
  input  logic         const_rd_valid,
  input  logic [127:0] const_rd_data,
  input  logic [15:0]  thresh,
  input  logic [16:0]  guard,
  output logic         trk_valid,
  output logic [127:0] trk_data,
  input  logic         trk_ready,
  output logic         busy
);

  localparam int MULTIPLIERS = 2 * LANES;
  localparam int ACCUMULATOR = 40;
  localparam int GAIN = 11;
  localparam int GAIN_DIVISION = 18 - GAIN;
  localparam int LAYERS = 8;
  localparam int PARAMETERS = 5;
  localparam int PAIRS = 15;
  localparam int RECIPROCAL_LATENCY = 7;
  // A downdate through a d below this floor, |w[k]| summed over the removals above 1.0, or a
  // hit more than 2048 strips from x0 gives the track status 2
  localparam logic signed [17:0] D_FLOOR = 18'sd128;
  localparam logic [18:0] RESIDUAL_LIMIT = 19'd2048;

  localparam logic signed [17:0] LARGEST = 18'sh1FFFF;
  localparam logic signed [17:0] SMALLEST = -18'sh20000;

  typedef enum logic [4:0] {
    OP_P,
    OP_HM,
    OP_D,
    OP_R,
    OP_U,
    OP_CHI2,
    OP_THRESHOLD,
    OP_G,
    OP_W_K,
    OP_GD,
    OP_HG,
    OP_HGD,
    OP_C_UPDATE,
    OP_P_UPDATE,
    OP_R_UPDATE,
    OP_D_UPDATE
  } operation_t;

  typedef enum logic {
    TO_MANT_V,
    TO_MANT_D
  } reciprocal_target_t;

  typedef enum logic [1:0] {
    HEAD_STEP_P,
    HEAD_STEP_HM,
    HEAD_STEP_D,
    HEAD_STEP_WAIT
  } head_step_t;

  typedef enum logic [4:0] {
    TAIL_IDLE,
    TAIL_R,
    TAIL_U,
    TAIL_THRESHOLD,
    TAIL_CHI2,
    TAIL_REMOVE,
    TAIL_W_K,
    TAIL_HG,
    TAIL_GD,
    TAIL_HGD,
    TAIL_D_UPDATE,
    TAIL_R_UPDATE,
    TAIL_C_UPDATE,
    TAIL_P_UPDATE,
    TAIL_U_AGAIN,
    TAIL_CHI2_AGAIN,
    TAIL_CHECK,
    TAIL_TRACK
  } tail_state_t;

  typedef enum logic [3:0] {
    WAIT_R,
    WAIT_QUOTIENT,
    WAIT_CHI2,
    WAIT_DECISION,
    WAIT_G,
    WAIT_GD,
    WAIT_HG,
    WAIT_HGD,
    WAIT_C,
    WAIT_P,
    WAIT_D,
    WAIT_MANT_K,
    WAIT_W_K
  } result_t;

  localparam int RESULTS = 13;

  // A threshold pass pair covers one group of layers, T2 d first and 256 r^2 next
  localparam int GROUPS = (LAYERS + MULTIPLIERS - 1) / MULTIPLIERS;

  // Count elements and terms
  function automatic int elements(operation_t operation);
    case (operation)
      OP_P, OP_G, OP_GD, OP_P_UPDATE: return PARAMETERS;
      OP_THRESHOLD: return 2 * GROUPS * MULTIPLIERS;
      OP_C_UPDATE: return PAIRS;
      OP_W_K: return 1;
      default: return LAYERS;
    endcase
  endfunction

  function automatic int terms(operation_t operation);
    case (operation)
      OP_P: return LAYERS;
      OP_HM, OP_R, OP_G, OP_HG: return PARAMETERS;
      default: return 1;
    endcase
  endfunction

  function automatic int passes(operation_t operation);
    return (elements(operation) + MULTIPLIERS - 1) / MULTIPLIERS;
  endfunction

  // Find the layer of a threshold element
  function automatic int threshold_layer(int element);
    return (element / MULTIPLIERS / 2) * MULTIPLIERS + element % MULTIPLIERS;
  endfunction

  function automatic logic element_used(operation_t operation, int element);
    if (operation == OP_THRESHOLD) begin
      return threshold_layer(element) < LAYERS;
    end
    return element < elements(operation);
  endfunction

  // Count cycles from grant to reader
  function automatic logic [4:0] settle(operation_t operation);
    int latency;
    case (operation)
      OP_CHI2: latency = 4;
      default: latency = 3;
    endcase
    return 5'(passes(operation) * terms(operation) + latency - 1);
  endfunction

  function automatic logic clamps(input logic signed [ACCUMULATOR-1:0] value);
    return value > ACCUMULATOR'(LARGEST) || value < ACCUMULATOR'(SMALLEST);
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [ACCUMULATOR-1:0] value);
    if (value > ACCUMULATOR'(LARGEST)) begin
      return LARGEST;
    end else if (value < ACCUMULATOR'(SMALLEST)) begin
      return SMALLEST;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic dx_far(input logic signed [17:0] dx);
    return dx > 18'sd2047 || dx < -18'sd2048;
  endfunction

  // Index the upper triangle of C
  function automatic int pair_index(int a, int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    return low * PARAMETERS - (low * (low - 1)) / 2 + high - low;
  endfunction

  function automatic int pair_row(int index);
    int row;
    row = 0;
    for (int a = 0; a < PARAMETERS; a++) begin
      for (int b = a; b < PARAMETERS; b++) begin
        if (pair_index(a, b) == index) begin
          row = a;
        end
      end
    end
    return row;
  endfunction

  function automatic int pair_column(int index);
    int column;
    column = 0;
    for (int a = 0; a < PARAMETERS; a++) begin
      for (int b = a; b < PARAMETERS; b++) begin
        if (pair_index(a, b) == index) begin
          column = b;
        end
      end
    end
    return column;
  endfunction

  // Find the word that completes M column i
  function automatic logic [4:0] column_word(int layer);
    return 5'((20 + 10 * layer) / 7);
  endfunction

  function automatic int clamp(int index, int count);
    return (index < count) ? index : count - 1;
  endfunction

  localparam int MAX_PASSES = 2 * GROUPS;

  // Candidate slots
  logic               slot_used [2];
  logic               slot_through [2];
  logic               slot_h_ready [2];
  logic               slot_p_ready [2];
  logic               slot_done [2];
  logic [7:0]         slot_mant_v_ready [2];
  logic [7:0]         slot_mask [2];
  logic [6:0]         slot_sector [2];
  logic [15:0]        slot_thresh [2];
  logic [16:0]        slot_guard [2];
  logic signed [17:0] slot_dx [2][LAYERS];
  logic signed [17:0] slot_v [2][LAYERS];
  logic               slot_u_done [2];
  logic [17:0]        mant_v [LAYERS];
  logic [4:0]         n_v [LAYERS];
  logic signed [17:0] slot_h [2][LAYERS][PARAMETERS];
  logic signed [17:0] slot_c01 [2][2];
  logic signed [17:0] slot_p [2][PARAMETERS];
  logic signed [17:0] slot_d [2][LAYERS];

  // Loader and head
  logic               loading;
  logic               load_slot;
  logic               m_busy;
  logic               head_pending [2];
  logic               op_slot;
  head_step_t         head_step;
  logic [13:0]        head_x [LAYERS];
  logic [4:0]         read_word;
  logic [4:0]         arrived;
  logic               loader_word;
  logic signed [17:0] m_value [PARAMETERS][LAYERS];
  logic [7:0]         v_pending;
  logic [7:0]         tail_v_pending;
  logic               tail_needs_v;
  logic               tail_reciprocal;
  logic [2:0]         tail_reciprocal_index;
  logic               v_request_slot;
  logic [2:0]         v_request_index;
  logic               v_slot;
  logic               p_finished;
  logic               p_slot;
  logic [4:0]         hm_countdown;
  logic [4:0]         d_countdown;
  logic               take;
  logic               slot_free;
  logic               through;
  logic [3:0]         layer_count;
  logic [4:0]         local_sector;

  // Tail
  tail_state_t        tail_state;
  logic               tail_slot;
  logic [7:0]         in_fit;
  logic [7:0]         missing_left;
  logic [1:0]         rejected;
  logic               guarded;
  logic               removing_missing;
  logic               threshold_done;
  logic               last_removal;
  logic               w_k_written;
  logic [17:0]        w_k_magnitude;
  logic [18:0]        residual_next;
  logic [11:0]        residual_sum;
  logic               slot_far [2];
  logic               slot_p_clamped [2];
  logic               clamp_in_head;
  logic               clamp_slot;
  logic [2:0]         k;
  logic signed [17:0] r_value [LAYERS];
  logic signed [17:0] quotient [LAYERS];
  logic [17:0]        mant_k;
  logic [4:0]         n_k;
  logic signed [17:0] g_value [PARAMETERS];
  logic signed [17:0] gd_value [PARAMETERS];
  logic signed [17:0] hg_value [LAYERS];
  logic signed [17:0] hgd_value [LAYERS];
  logic signed [17:0] quotient_next [LAYERS];
  logic signed [17:0] gd_next [PARAMETERS];
  logic signed [17:0] hgd_next [LAYERS];
  logic signed [17:0] w_k_next;
  logic signed [17:0] w_k;
  logic signed [47:0] chi2;
  logic [7:0]         eligible;
  logic               head_d_settling;
  logic               d_next;
  logic               threshold_ready;
  logic               check_ready;
  logic               decision_ready;
  logic               limit_reached;
  logic [2:0]         next_missing;
  logic signed [17:0] c_value [PAIRS];
  logic [1:0]         c_reads_left;
  logic               c_read;
  logic [2:0]         c_read_pipe;
  logic               c_word;
  logic               c_high;
  logic               c_ready;

  logic [4:0]         countdown [RESULTS];

  // Issue
  logic               issue_active;
  operation_t         issue_operation;
  logic               issue_slot;
  logic [2:0]         issue_pass;
  logic [2:0]         issue_term;
  logic               issue_stall;
  logic               issue_now;
  logic               issue_final;
  logic               engine_free;

  logic               tail_request;
  operation_t         tail_operation;
  logic               tail_ready;
  logic               head_request;
  operation_t         head_operation;
  logic               head_ready;
  logic               grant_tail;
  logic               grant_head;
  logic               tail_chain;

  // Multiplier pipeline
  logic                          lane_issue_valid [MULTIPLIERS];
  logic                          lane_issue_first [MULTIPLIERS];
  logic signed [17:0]            lane_a [MULTIPLIERS];
  logic signed [18:0]            lane_b [MULTIPLIERS];
  logic signed [ACCUMULATOR-1:0] lane_init [MULTIPLIERS];
  logic signed [ACCUMULATOR-1:0] lane_sum [MULTIPLIERS];
  logic signed [ACCUMULATOR-1:0] lane_accumulator [MULTIPLIERS];
  logic signed [36:0]            lane_product [MULTIPLIERS];
  logic [4:0]                    lane_shift [MULTIPLIERS];
  logic                          lane_allowed [MULTIPLIERS];

  logic                          stage1_valid [MULTIPLIERS];
  logic [4:0]                    stage1_shift [MULTIPLIERS];
  logic                          stage1_allowed [MULTIPLIERS];
  logic                          stage1_any;
  logic                          stage1_last;
  operation_t                    stage1_operation;
  logic                          stage1_slot;
  logic [2:0]                    stage1_pass;
  logic                          stage2_valid [MULTIPLIERS];
  logic [4:0]                    stage2_shift [MULTIPLIERS];
  logic                          stage2_allowed [MULTIPLIERS];
  logic                          stage2_any;
  logic                          stage2_last;
  operation_t                    stage2_operation;
  logic                          stage2_slot;
  logic [2:0]                    stage2_pass;
  logic                          stage3_valid [MULTIPLIERS];
  logic [4:0]                    stage3_shift [MULTIPLIERS];
  logic                          stage3_allowed [MULTIPLIERS];
  operation_t                    stage3_operation;
  logic [2:0]                    stage3_pass;

  logic signed [32:0]            slow_base [MULTIPLIERS];
  logic                          fast_write [MULTIPLIERS];
  logic signed [ACCUMULATOR-1:0] fast_shifted [MULTIPLIERS];
  logic signed [17:0]            fast_value [MULTIPLIERS];
  logic                          fast_clamp [MULTIPLIERS];
  logic signed [17:0]            replaced_d [MULTIPLIERS];
  logic                          precision_lost [MULTIPLIERS];
  logic                          slow_write [MULTIPLIERS];
  logic signed [ACCUMULATOR-1:0] slow_shifted [MULTIPLIERS];
  logic signed [17:0]            slow_value [MULTIPLIERS];
  logic                          slow_clamp [MULTIPLIERS];
  logic [MULTIPLIERS-1:0]        clamp_seen;
  logic                          clamp_pending;
  logic [MULTIPLIERS-1:0]        fast_clamp_seen;

  logic signed [ACCUMULATOR:0]   lane_total [LANES];
  logic                          total_valid;
  logic                          total_first;
  logic signed [47:0]            chi2_sum;

  logic                          threshold_compare;
  logic                          threshold_last;
  logic [MULTIPLIERS-1:0]        above_now;
  logic [7:0]                    above;
  logic [7:0]                    above_seen;
  logic [7:0]                    contender;
  logic signed [17:0]            tail_d [LAYERS];
  logic                          choice_found;
  logic [2:0]                    choice_hit;
  logic                          decision_found;

  // Reciprocal requests
  logic                          reciprocal_request;
  logic [17:0]                   reciprocal_value;
  logic [4:0]                    reciprocal_tag;
  logic                          reciprocal_valid;
  logic [17:0]                   reciprocal_mant;
  logic [4:0]                    reciprocal_n;
  logic [4:0]                    reciprocal_result_tag;
  logic                          head_reciprocal;
  logic                          v_free;
  logic [2:0]                    head_reciprocal_index;
  logic                          remove_request;
  logic signed [17:0]            removed_d;
  logic                          removed_guarded;

  logic                          guard_any;
  logic                          stop;
  logic                          chi2_low;
  logic [3:0]                    fit_count;
  logic                          track_write;

  // Pick value s of the arriving word
  function automatic logic signed [17:0] field(int value);
    return const_rd_data[18 * (value % 7) +: 18];
  endfunction

  // Pick the current term of five
  function automatic logic signed [17:0] term_of(input logic signed [17:0] values [PARAMETERS]);
    return values[clamp(int'(issue_term), PARAMETERS)];
  endfunction

  function automatic logic [41:0] operands(int element);
    logic [2:0] term;
    logic [2:0] layer;
    logic signed [17:0] m_column [PARAMETERS];
    logic signed [17:0] c_row [PARAMETERS];
    int parameter_index;
    int pair;
    logic signed [17:0] a;
    logic signed [18:0] b;
    logic [4:0]         shift;
    term = issue_term;
    layer = 3'(clamp(element, LAYERS));
    parameter_index = clamp(element, PARAMETERS);
    pair = clamp(element, PAIRS);
    for (int column = 0; column < PARAMETERS; column++) begin
      m_column[column] = m_value[column][layer];
      c_row[column] = c_value[pair_index(parameter_index, column)];
    end
    a = '0;
    b = '0;
    shift = 5'd0;
    case (issue_operation)
      OP_P: begin
        a = m_value[parameter_index][term];
        b = 19'(slot_dx[issue_slot][term]);
      end
      OP_HM: begin
        a = term_of(slot_h[issue_slot][layer]);
        b = 19'(term_of(m_column));
      end
      OP_D: begin
        a = slot_v[issue_slot][layer];
        b = 19'(saturate(ACCUMULATOR'(65536) - ACCUMULATOR'(slot_d[issue_slot][layer])));
      end
      OP_R: begin
        a = term_of(slot_h[issue_slot][layer]);
        b = -19'(term_of(slot_p[issue_slot]));
      end
      OP_U: begin
        a = r_value[layer];
        b = {1'b0, mant_v[layer]};
        shift = n_v[layer] + 5'd4;
      end
      OP_CHI2: begin
        a = r_value[layer];
        b = 19'(quotient_next[layer]);
      end
      OP_THRESHOLD: begin
        if (element / MULTIPLIERS % 2 == 0) begin
          a = slot_d[issue_slot][clamp(threshold_layer(element), LAYERS)];
          b = {3'd0, slot_thresh[issue_slot]};
        end else begin
          a = r_value[clamp(threshold_layer(element), LAYERS)];
          b = 19'(r_value[clamp(threshold_layer(element), LAYERS)]);
        end
      end
      OP_G: begin
        a = term_of(c_row);
        b = 19'(term_of(slot_h[issue_slot][k]));
      end
      OP_W_K: begin
        a = r_value[k];
        b = {1'b0, mant_k};
        shift = n_k + 5'(GAIN_DIVISION);
      end
      OP_GD: begin
        a = g_value[parameter_index];
        b = {1'b0, mant_k};
        shift = n_k + 5'(GAIN_DIVISION);
      end
      OP_HG: begin
        a = term_of(slot_h[issue_slot][layer]);
        b = 19'(g_value[clamp(int'(issue_term), PARAMETERS)]);
      end
      OP_HGD: begin
        a = hg_value[layer];
        b = {1'b0, mant_k};
        shift = n_k + 5'(GAIN_DIVISION);
      end
      OP_C_UPDATE: begin
        a = g_value[pair_row(pair)];
        b = 19'(gd_next[pair_column(pair)]);
      end
      OP_P_UPDATE: begin
        a = gd_next[parameter_index];
        b = -19'(r_value[k]);
      end
      OP_R_UPDATE: begin
        a = hg_value[layer];
        b = 19'(w_k_next);
      end
      OP_D_UPDATE: begin
        a = hg_value[layer];
        b = -19'(hgd_next[layer]);
      end
      default: begin
        a = '0;
      end
    endcase
    return {a, b, shift};
  endfunction

  function automatic logic signed [ACCUMULATOR-1:0] start_value(int element, operation_t operation,
                                                              logic slot, logic [4:0] shift);
    logic [2:0] layer;
    layer = 3'(clamp(element, LAYERS));
    case (operation)
      OP_P, OP_HM, OP_G, OP_HG: return ACCUMULATOR'(1 << 13);
      OP_D: return ACCUMULATOR'(1 << 15);
      OP_R: return (ACCUMULATOR'(slot_dx[slot][layer]) <<< 16) + ACCUMULATOR'((1 << 13) - 1);
      OP_U, OP_W_K, OP_GD, OP_HGD: return ACCUMULATOR'(1) <<< (shift - 5'd1);
      OP_C_UPDATE: return (ACCUMULATOR'(c_value[clamp(element, PAIRS)]) <<< GAIN)
                          + ACCUMULATOR'(1 << (GAIN - 1));
      OP_P_UPDATE: return (ACCUMULATOR'(slot_p[slot][clamp(element, PARAMETERS)]) <<< GAIN)
                          + ACCUMULATOR'((1 << (GAIN - 1)) - 1);
      OP_R_UPDATE: return (ACCUMULATOR'(r_value[layer]) <<< GAIN) + ACCUMULATOR'(1 << (GAIN - 1));
      OP_D_UPDATE: return (ACCUMULATOR'(slot_d[slot][layer]) <<< GAIN)
                          + ACCUMULATOR'((1 << (GAIN - 1)) - 1);
      default: return '0;
    endcase
  endfunction

  assign local_sector = cand_data[124:120];

  // Count the layers of the candidate
  always_comb begin
    layer_count = 4'd0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_count = layer_count + {3'd0, cand_data[112 + layer]};
    end
    through = layer_count < 4'd6;
  end

  // Take a candidate once HM has read M, because the load overwrites M
  assign slot_free = !slot_used[load_slot];
  assign take = !loading && !m_busy && v_pending == 8'd0 && cand_valid && slot_free && !c_read;
  assign cand_take = take;

  // Read words 0 to 13 for the head, the first with the sector from the port
  // The tail reads words 14 and 15, which hold only C, when the candidate reaches it, so C is
  // kept once. These two reads go ahead of the head's.
  assign c_read = c_reads_left != 2'd0;

  always_comb begin
    const_rd_en = 1'b0;
    const_rd_addr = {slot_sector[load_slot][4:0], read_word[3:0]};
    if (c_read) begin
      const_rd_en = 1'b1;
      const_rd_addr = {slot_sector[tail_slot][4:0], 3'b111, c_reads_left == 2'd1};
    end else if (take && !through) begin
      const_rd_en = 1'b1;
      const_rd_addr = {local_sector, 4'd0};
    end else if (loading && read_word < 5'd14) begin
      const_rd_en = 1'b1;
    end
  end

  // Tell the tail's words from the head's, three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_read_pipe <= 3'd0;
    end else begin
      c_read_pipe <= {c_read_pipe[1:0], c_read && const_rd_ready};
    end
  end

  assign c_word = const_rd_valid && c_read_pipe[2];
  assign loader_word = const_rd_valid && !c_read_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_slot <= 1'b0;
      m_busy <= 1'b0;
      read_word <= 5'd0;
      arrived <= 5'd0;
    end else begin
      if (take) begin
        if (through) begin
          load_slot <= !load_slot;
        end else begin
          loading <= 1'b1;
          m_busy <= 1'b1;
          read_word <= {4'd0, const_rd_ready};
          arrived <= 5'd0;
        end
      end
      if (loading) begin
        if (const_rd_en && const_rd_ready && !c_read) begin
          read_word <= read_word + 5'd1;
        end
        if (loader_word) begin
          arrived <= arrived + 5'd1;
          if (arrived == 5'd13) begin
            loading <= 1'b0;
            load_slot <= !load_slot;
          end
        end
      end
      if (grant_head && head_operation == OP_HM) begin
        m_busy <= 1'b0;
      end
    end
  end

  // Sequence P, HM and D slot by slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_slot <= 1'b0;
      head_step <= HEAD_STEP_P;
      head_pending[0] <= 1'b0;
      head_pending[1] <= 1'b0;
      p_finished <= 1'b0;
      p_slot <= 1'b0;
      hm_countdown <= 5'd0;
      d_countdown <= 5'd0;
    end else begin
      p_finished <= issue_now && issue_final && issue_operation == OP_P;
      p_slot <= issue_slot;
      if (hm_countdown != 5'd0) begin
        hm_countdown <= hm_countdown - 5'd1;
      end
      if (d_countdown != 5'd0) begin
        d_countdown <= d_countdown - 5'd1;
      end
      if (take && !through) begin
        head_pending[load_slot] <= 1'b1;
      end

      if (!head_pending[op_slot]) begin
        if (head_pending[!op_slot]) begin
          op_slot <= !op_slot;
        end
        head_step <= HEAD_STEP_P;
      end else if (grant_head) begin
        case (head_step)
          HEAD_STEP_P: head_step <= HEAD_STEP_HM;
          HEAD_STEP_HM: begin
            head_step <= HEAD_STEP_D;
            hm_countdown <= settle(OP_HM);
          end
          default: begin
            head_step <= HEAD_STEP_WAIT;
            d_countdown <= settle(OP_D);
          end
        endcase
      end else if (head_step == HEAD_STEP_WAIT && d_countdown == 5'd0) begin
        head_pending[op_slot] <= 1'b0;
        op_slot <= !op_slot;
        head_step <= HEAD_STEP_P;
      end
    end
  end

  always_comb begin
    head_request = 1'b0;
    head_operation = OP_P;
    head_ready = 1'b0;
    if (head_pending[op_slot]) begin
      case (head_step)
        HEAD_STEP_P: begin
          head_request = 1'b1;
          head_operation = OP_P;
          head_ready = arrived >= 5'd5;
        end
        HEAD_STEP_HM: begin
          head_request = 1'b1;
          head_operation = OP_HM;
          head_ready = arrived >= 5'd14 || (arrived == 5'd13 && loader_word);
        end
        HEAD_STEP_D: begin
          head_request = 1'b1;
          head_operation = OP_D;
          head_ready = hm_countdown <= 5'd1;
        end
        default: begin
          head_request = 1'b0;
        end
      endcase
    end
  end

  // Track the slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_used[slot] <= 1'b0;
        slot_through[slot] <= 1'b0;
        slot_h_ready[slot] <= 1'b0;
        slot_p_ready[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
        slot_mant_v_ready[slot] <= 8'd0;
        slot_u_done[slot] <= 1'b0;
      end
    end else begin
      if (grant_tail && tail_operation == OP_U) begin
        slot_u_done[tail_slot] <= 1'b1;
      end
      if (track_write) begin
        slot_used[tail_slot] <= 1'b0;
      end
      if (take) begin
        slot_used[load_slot] <= 1'b1;
        slot_through[load_slot] <= through;
        slot_h_ready[load_slot] <= through;
        slot_p_ready[load_slot] <= through;
        slot_done[load_slot] <= through;
        slot_mant_v_ready[load_slot] <= through ? 8'hFF : 8'h00;
        slot_u_done[load_slot] <= through;
      end
      if (loading && loader_word && arrived == 5'd13) begin
        slot_h_ready[load_slot] <= 1'b1;
      end
      if (p_finished) begin
        slot_p_ready[p_slot] <= 1'b1;
      end
      if (head_pending[op_slot] && head_step == HEAD_STEP_WAIT && d_countdown <= 5'd1) begin
        slot_done[op_slot] <= 1'b1;
      end
      // A reciprocal of V replaces the other slot's at that layer
      if (reciprocal_valid && reciprocal_result_tag[4] == TO_MANT_V) begin
        slot_mant_v_ready[reciprocal_result_tag[3]][reciprocal_result_tag[2:0]] <= 1'b1;
        slot_mant_v_ready[!reciprocal_result_tag[3]][reciprocal_result_tag[2:0]] <= 1'b0;
      end
    end
  end

  // Reset the sector, since it drives the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sector[0] <= 7'd0;
      slot_sector[1] <= 7'd0;
    end else if (take) begin
      slot_sector[load_slot] <= cand_data[126:120];
    end
  end

  // Keep the candidate fields
  always_ff @(posedge clk) begin
    if (take) begin
      slot_mask[load_slot] <= cand_data[119:112];
      slot_thresh[load_slot] <= thresh;
      slot_guard[load_slot] <= guard;
      for (int layer = 0; layer < LAYERS; layer++) begin
        head_x[layer] <= cand_data[14 * layer +: 14];
      end
    end
  end

  // Capture x0 as dx, V, M, H and C
  // A hit more than 2048 strips from x0 carries the rounding of M into p, which gives status 2
  always_ff @(posedge clk) begin
    if (loading && loader_word) begin
      if (arrived == 5'd0) begin
        slot_far[load_slot] <= 1'b0;
      end
      for (int value = 0; value < 111; value++) begin
        if (arrived == 5'(value / 7)) begin
          if (value < 8) begin
            if (slot_mask[load_slot][value]) begin
              slot_dx[load_slot][value] <= saturate(ACCUMULATOR'($signed({1'b0, head_x[value]}))
                                                    - ACCUMULATOR'(field(value)));
              if (dx_far(saturate(ACCUMULATOR'($signed({1'b0, head_x[value]})) - ACCUMULATOR'(field(value))))) begin
                slot_far[load_slot] <= 1'b1;
              end
            end else begin
              slot_dx[load_slot][value] <= '0;
            end
          end else if (value < 16) begin
            slot_v[load_slot][value - 8] <= field(value);
          end else if (value < 96) begin
            if ((value - 16) % 10 < 5) begin
              m_value[(value - 16) % 10][(value - 16) / 10] <= field(value);
            end else begin
              slot_h[load_slot][(value - 16) / 10][(value - 16) % 10 - 5] <= field(value);
            end
          end else if (value < 98) begin
            slot_c01[load_slot][value - 96] <= field(value);
          end
        end
      end
    end
  end

  // Take C of the tail's candidate, then its updates
  always_ff @(posedge clk) begin
    if (c_word && !c_high) begin
      c_value[0] <= slot_c01[tail_slot][0];
      c_value[1] <= slot_c01[tail_slot][1];
    end
    for (int value = 98; value < 111; value++) begin
      if (c_word && c_high == (value >= 105)) begin
        c_value[value - 96] <= field(value);
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (fast_write[pair % MULTIPLIERS] && stage2_operation == OP_C_UPDATE
          && stage2_pass == 3'(pair / MULTIPLIERS)) begin
        c_value[pair] <= fast_value[pair % MULTIPLIERS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_reads_left <= 2'd0;
      c_high <= 1'b0;
      c_ready <= 1'b0;
    end else begin
      if (tail_state == TAIL_IDLE && slot_used[tail_slot] && !slot_through[tail_slot]
          && slot_h_ready[tail_slot]) begin
        c_reads_left <= 2'd2;
        c_high <= 1'b0;
        c_ready <= 1'b0;
      end else if (c_read && const_rd_ready) begin
        c_reads_left <= c_reads_left - 2'd1;
      end
      if (c_word) begin
        c_high <= 1'b1;
        c_ready <= c_high;
      end
    end
  end

  // Queue the V values for reciprocals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_pending <= 8'd0;
      v_slot <= 1'b0;
    end else begin
      if (take) begin
        v_slot <= load_slot;
      end
      if (loading && loader_word && arrived == 5'd1) begin
        v_pending[5:0] <= 6'h3F;
      end
      if (loading && loader_word && arrived == 5'd2) begin
        v_pending[7:6] <= 2'h3;
      end
      if (head_reciprocal && !remove_request && !tail_reciprocal) begin
        v_pending[head_reciprocal_index] <= 1'b0;
      end

      // Ask again for a reciprocal of the head's V that the tail's has replaced
      if (reciprocal_valid && reciprocal_result_tag[4] == TO_MANT_V && reciprocal_result_tag[3] != v_slot
          && slot_mant_v_ready[v_slot][reciprocal_result_tag[2:0]]) begin
        v_pending[reciprocal_result_tag[2:0]] <= 1'b1;
      end
    end
  end

  // Ask for the tail's V again with each removal, which forms u again, because mant(V) is
  // kept once and the head's V may have replaced it. The head's V waits from the removal's G
  // until its U.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_v_pending <= 8'd0;
      tail_needs_v <= 1'b0;
    end else begin
      if (remove_request) begin
        tail_v_pending <= 8'hFF;
        tail_needs_v <= 1'b1;
      end else if (tail_reciprocal) begin
        tail_v_pending[tail_reciprocal_index] <= 1'b0;
      end
      if (grant_tail && tail_state == TAIL_U_AGAIN) begin
        tail_needs_v <= 1'b0;
      end
    end
  end

  // Hold the head's V reciprocals while the other candidate still waits for a U
  assign v_free = !slot_used[!v_slot] || (slot_u_done[!v_slot] && !tail_needs_v);

  always_comb begin
    head_reciprocal = v_pending != 8'd0 && v_free;
    head_reciprocal_index = 3'd0;
    for (int layer = LAYERS - 1; layer >= 0; layer--) begin
      if (v_pending[layer]) begin
        head_reciprocal_index = 3'(layer);
      end
    end
    tail_reciprocal = tail_v_pending != 8'd0 && !remove_request;
    tail_reciprocal_index = 3'd0;
    for (int layer = LAYERS - 1; layer >= 0; layer--) begin
      if (tail_v_pending[layer]) begin
        tail_reciprocal_index = 3'(layer);
      end
    end
  end

  // Count the hits in the fit
  always_comb begin
    fit_count = 4'd0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      fit_count = fit_count + {3'd0, in_fit[layer]};
    end
  end

  // Check the guard, the stops and the removed d
  always_comb begin
    guard_any = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (in_fit[layer] && slot_d[tail_slot][layer] <= $signed({1'b0, slot_guard[tail_slot]})) begin
        guard_any = 1'b1;
      end
    end
    chi2_low = chi2 <= $signed({26'd0, slot_thresh[tail_slot], 6'd0});
    limit_reached = rejected == 2'd2 || fit_count <= 4'd6;
    stop = chi2_low || limit_reached;

    removed_guarded = slot_d[tail_slot][k] <= $signed({1'b0, slot_guard[tail_slot]});
    if (!removed_guarded) begin
      removed_d = slot_d[tail_slot][k];
    end else if (slot_guard[tail_slot] == 17'h1FFFF) begin
      removed_d = LARGEST;
    end else begin
      removed_d = $signed({1'b0, slot_guard[tail_slot] + 17'd1});
    end
  end

  // Add the removed hit's |w| to the track's sum
  assign w_k_magnitude = w_k[17] ? 18'(-w_k) : 18'(w_k);
  assign residual_next = 19'(residual_sum) + 19'(w_k_magnitude);

  // Find the lowest missing layer still to be removed
  always_comb begin
    next_missing = 3'd0;
    for (int layer = LAYERS - 1; layer >= 0; layer--) begin
      if (missing_left[layer]) begin
        next_missing = 3'(layer);
      end
    end
  end

  // Tell when d can be read in the next cycle, also while the head's D of this slot settles
  assign head_d_settling = head_pending[tail_slot] && op_slot == tail_slot && head_step == HEAD_STEP_WAIT
                           && d_countdown == 5'd1;
  assign d_next = (slot_done[tail_slot] || head_d_settling) && countdown[WAIT_D] <= 5'd1;

  // THRESHOLD reads d in its first pass and r from its second
  assign threshold_ready = d_next && countdown[WAIT_R] <= 5'd2;

  // Wait for d, chi2 and r before the stops
  assign check_ready = slot_done[tail_slot] && countdown[WAIT_D] == 5'd0 && countdown[WAIT_CHI2] == 5'd0
                       && countdown[WAIT_R] == 5'd0;
  assign decision_ready = threshold_done && countdown[WAIT_DECISION] == 5'd0;

  // Request the next tail operation
  always_comb begin
    tail_request = 1'b0;
    tail_operation = OP_R;
    tail_ready = 1'b0;
    case (tail_state)
      TAIL_R: begin
        tail_request = 1'b1;
        tail_operation = OP_R;
        tail_ready = slot_p_ready[tail_slot] && slot_h_ready[tail_slot];
      end
      TAIL_U: begin
        tail_request = 1'b1;
        tail_operation = OP_U;
        tail_ready = countdown[WAIT_R] <= 5'd1 && slot_mant_v_ready[tail_slot] == 8'hFF;
      end
      TAIL_THRESHOLD: begin
        tail_request = 1'b1;
        tail_operation = OP_THRESHOLD;
        tail_ready = threshold_ready;
      end
      TAIL_CHI2: begin
        tail_request = 1'b1;
        tail_operation = OP_CHI2;
        tail_ready = countdown[WAIT_QUOTIENT] <= 5'd1;
      end
      TAIL_REMOVE: begin
        tail_request = 1'b1;
        tail_operation = OP_G;
        tail_ready = slot_done[tail_slot] && countdown[WAIT_D] == 5'd0 && countdown[WAIT_R] == 5'd0
                     && countdown[WAIT_C] <= 5'd1 && c_ready;
      end
      TAIL_W_K: begin
        tail_request = 1'b1;
        tail_operation = OP_W_K;
        tail_ready = countdown[WAIT_MANT_K] <= 5'd1;
      end
      TAIL_HG: begin
        tail_request = 1'b1;
        tail_operation = OP_HG;
        tail_ready = countdown[WAIT_G] <= 5'd1;
      end
      TAIL_GD: begin
        tail_request = 1'b1;
        tail_operation = OP_GD;
        tail_ready = countdown[WAIT_MANT_K] <= 5'd1;
      end
      TAIL_HGD: begin
        tail_request = 1'b1;
        tail_operation = OP_HGD;
        tail_ready = countdown[WAIT_HG] <= 5'd1;
      end
      TAIL_C_UPDATE: begin
        tail_request = 1'b1;
        tail_operation = OP_C_UPDATE;
        tail_ready = countdown[WAIT_GD] <= 5'd1;
      end
      TAIL_D_UPDATE: begin
        tail_request = 1'b1;
        tail_operation = OP_D_UPDATE;
        tail_ready = countdown[WAIT_HGD] <= 5'd1;
      end
      TAIL_R_UPDATE: begin
        tail_request = 1'b1;
        tail_operation = OP_R_UPDATE;
        tail_ready = countdown[WAIT_HG] <= 5'd1 && countdown[WAIT_W_K] <= 5'd1;
      end
      TAIL_P_UPDATE: begin
        tail_request = 1'b1;
        tail_operation = OP_P_UPDATE;
        tail_ready = countdown[WAIT_GD] <= 5'd1;
      end
      TAIL_U_AGAIN: begin
        tail_request = 1'b1;
        tail_operation = OP_U;
        tail_ready = countdown[WAIT_R] <= 5'd1 && slot_mant_v_ready[tail_slot] == 8'hFF;
      end
      TAIL_CHI2_AGAIN: begin
        tail_request = 1'b1;
        tail_operation = OP_CHI2;
        tail_ready = countdown[WAIT_QUOTIENT] <= 5'd1;
      end
      // Compare with the threshold once chi2 asks for it and d and r allow, then reject once the
      // stops are known. A rejection's chi2 comes after its d and r, and the chi2 before it was
      // above the bound, so THRESHOLD after a rejection does not wait for chi2.
      TAIL_CHECK: begin
        tail_request = 1'b1;
        if (!threshold_done) begin
          tail_operation = OP_THRESHOLD;
          tail_ready = threshold_ready && !limit_reached
                       && ((countdown[WAIT_CHI2] == 5'd0 && !chi2_low)
                           || (countdown[WAIT_CHI2] != 5'd0 && rejected != 2'd0 && !removing_missing));
        end else begin
          tail_operation = OP_G;
          tail_ready = check_ready && !stop && decision_ready && decision_found
                       && countdown[WAIT_C] <= 5'd1 && c_ready;
        end
      end
      default: begin
        tail_request = 1'b0;
      end
    endcase
  end

  assign remove_request = grant_tail && tail_operation == OP_G;
  assign trk_valid = (tail_state == TAIL_TRACK
                      || (tail_state == TAIL_CHECK && check_ready && (stop || (decision_ready && !decision_found))))
                     && countdown[WAIT_P] == 5'd0;
  assign track_write = trk_valid && trk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
      tail_slot <= 1'b0;
      in_fit <= 8'd0;
      missing_left <= 8'd0;
      rejected <= 2'd0;
      guarded <= 1'b0;
      removing_missing <= 1'b0;
      threshold_done <= 1'b0;
      decision_found <= 1'b0;
      last_removal <= 1'b0;
      w_k_written <= 1'b0;
      residual_sum <= 12'd0;
      k <= 3'd0;
      for (int result = 0; result < RESULTS; result++) begin
        countdown[result] <= 5'd0;
      end
    end else begin
      // Count down to each result
      for (int result = 0; result < RESULTS; result++) begin
        if (countdown[result] != 5'd0) begin
          countdown[result] <= countdown[result] - 5'd1;
        end
      end

      if (grant_tail) begin
        case (tail_operation)
          OP_R, OP_R_UPDATE: countdown[WAIT_R] <= settle(tail_operation);
          OP_U: countdown[WAIT_QUOTIENT] <= settle(tail_operation);
          OP_CHI2: countdown[WAIT_CHI2] <= settle(tail_operation);
          OP_THRESHOLD: countdown[WAIT_DECISION] <= settle(tail_operation);
          OP_G: countdown[WAIT_G] <= settle(tail_operation);
          OP_GD: countdown[WAIT_GD] <= settle(tail_operation);
          OP_HG: countdown[WAIT_HG] <= settle(tail_operation);
          OP_HGD: countdown[WAIT_HGD] <= settle(tail_operation);
          OP_C_UPDATE: countdown[WAIT_C] <= settle(tail_operation);
          OP_P_UPDATE: countdown[WAIT_P] <= settle(tail_operation);
          OP_D_UPDATE: countdown[WAIT_D] <= settle(tail_operation);
          OP_W_K: countdown[WAIT_W_K] <= settle(tail_operation);
          default: begin
          end
        endcase
      end
      if (remove_request) begin
        countdown[WAIT_MANT_K] <= 5'(RECIPROCAL_LATENCY - 1);
        last_removal <= tail_state != TAIL_REMOVE && (rejected == 2'd1 || fit_count <= 4'd7);
      end

      // A downdate through a d below the floor, removals whose |w| add up to more than 1.0, or a
      // downdate that clamps a value that the track depends on, give the track status 2
      w_k_written <= slow_write[0] && stage3_operation == OP_W_K;
      if (w_k_written) begin
        residual_sum <= (residual_next > RESIDUAL_LIMIT) ? 12'(RESIDUAL_LIMIT + 19'd1) : residual_next[11:0];
      end
      if ((remove_request && removed_d < D_FLOOR) || (w_k_written && residual_next > RESIDUAL_LIMIT)
          || clamp_pending) begin
        guarded <= 1'b1;
      end

      // Take the choice as k, since no operation still to issue reads the old k
      if (threshold_last) begin
        decision_found <= choice_found;
        if (choice_found) begin
          k <= choice_hit;
        end
      end

      // Move to the next missing layer once D_UPDATE, the last reader of k, has issued
      if (issue_now && issue_final && issue_operation == OP_D_UPDATE && removing_missing
          && missing_left != 8'd0) begin
        k <= next_missing;
      end

      case (tail_state)
        TAIL_IDLE: begin
          if (slot_used[tail_slot] && slot_through[tail_slot]) begin
            tail_state <= TAIL_TRACK;
          end else if (slot_used[tail_slot] && slot_h_ready[tail_slot]) begin
            tail_state <= TAIL_R;
            threshold_done <= 1'b0;
            residual_sum <= 12'd0;
            in_fit <= 8'hFF;
            missing_left <= ~slot_mask[tail_slot];
            rejected <= 2'd0;
            guarded <= 1'b0;
          end
        end

        TAIL_R: if (grant_tail) tail_state <= TAIL_U;
        // Run THRESHOLD in the gap before CHI2 when it takes two passes and no missing layer
        // will change r and d before the pull test
        TAIL_U: begin
          if (grant_tail) begin
            tail_state <= (MULTIPLIERS >= LAYERS && missing_left == 8'd0) ? TAIL_THRESHOLD : TAIL_CHI2;
          end
        end

        // Issue it in this cycle or not at all, so that CHI2 is never delayed
        TAIL_THRESHOLD: begin
          threshold_done <= grant_tail;
          tail_state <= TAIL_CHI2;
        end

        TAIL_CHI2: begin
          if (grant_tail) begin
            k <= next_missing;
            tail_state <= (missing_left != 8'd0) ? TAIL_REMOVE : TAIL_CHECK;
          end
        end

        // Remove a missing layer
        TAIL_REMOVE: begin
          if (grant_tail) begin
            removing_missing <= 1'b1;
            threshold_done <= 1'b0;
            if (removed_guarded) begin
              guarded <= 1'b1;
            end
            tail_state <= TAIL_W_K;
          end
        end

        TAIL_W_K: if (grant_tail) tail_state <= TAIL_HG;
        TAIL_HG: if (grant_tail) tail_state <= TAIL_GD;
        // The last removal updates r ahead of hgd, since its chi2 is the longest chain
        TAIL_GD: if (grant_tail) tail_state <= last_removal ? TAIL_R_UPDATE : TAIL_HGD;
        TAIL_HGD: if (grant_tail) tail_state <= last_removal ? TAIL_P_UPDATE : TAIL_R_UPDATE;
        TAIL_R_UPDATE: if (grant_tail) tail_state <= last_removal ? TAIL_HGD : TAIL_P_UPDATE;

        TAIL_P_UPDATE: begin
          if (grant_tail) begin
            in_fit[k] <= 1'b0;
            if (removing_missing) begin
              missing_left[k] <= 1'b0;
            end else begin
              rejected <= rejected + 2'd1;
            end
            tail_state <= last_removal ? TAIL_U_AGAIN : TAIL_D_UPDATE;
          end
        end

        TAIL_D_UPDATE: if (grant_tail) tail_state <= last_removal ? TAIL_CHI2_AGAIN : TAIL_U_AGAIN;
        // The last rejection needs no C after it, since the pull test then stops
        TAIL_U_AGAIN: if (grant_tail) tail_state <= last_removal ? TAIL_D_UPDATE : TAIL_C_UPDATE;
        TAIL_C_UPDATE: if (grant_tail) tail_state <= TAIL_CHI2_AGAIN;

        TAIL_CHI2_AGAIN: begin
          if (grant_tail) begin
            threshold_done <= 1'b0;
            tail_state <= (removing_missing && missing_left != 8'd0) ? TAIL_REMOVE : TAIL_CHECK;
          end
        end

        // Run the pull test
        TAIL_CHECK: begin
          if (grant_tail && tail_operation == OP_THRESHOLD) begin
            threshold_done <= 1'b1;
          end
          if (check_ready) begin
            if (guard_any) begin
              guarded <= 1'b1;
            end
            if (stop || (decision_ready && !decision_found)) begin
              tail_state <= track_write ? TAIL_IDLE : TAIL_TRACK;
              if (track_write) begin
                tail_slot <= !tail_slot;
              end
            end else if (grant_tail && tail_operation == OP_G) begin
              removing_missing <= 1'b0;
              threshold_done <= 1'b0;
              tail_state <= TAIL_W_K;
            end
          end
        end

        TAIL_TRACK: begin
          if (track_write) begin
            tail_state <= TAIL_IDLE;
            tail_slot <= !tail_slot;
          end
        end

        default: tail_state <= TAIL_IDLE;
      endcase
    end
  end

  // Hold w of the removed hit; its r and H row are read at k, which no update of the downdate
  // writes
  always_ff @(posedge clk) begin
    if (slow_write[0] && stage3_operation == OP_W_K) begin
      w_k <= slow_value[0];
    end
  end

  // Keep P and HM off the lanes between R and chi2, whose gaps are short
  assign tail_chain = tail_state == TAIL_U || tail_state == TAIL_THRESHOLD || tail_state == TAIL_CHI2;

  // Issue one term a cycle, and let P wait for its column
  always_comb begin
    issue_stall = 1'b0;
    if (issue_active && issue_operation == OP_P) begin
      issue_stall = arrived <= column_word(int'(issue_term));
    end
    issue_now = issue_active && !issue_stall;
    issue_final = issue_term == 3'(terms(issue_operation) - 1)
                  && issue_pass == 3'(passes(issue_operation) - 1);
    engine_free = !issue_active || (issue_now && issue_final);
    grant_head = engine_free && head_request && head_ready
                 && (head_operation == OP_D || !(tail_request && tail_ready) && !tail_chain);
    grant_tail = engine_free && tail_request && tail_ready && !grant_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_operation <= OP_P;
      issue_slot <= 1'b0;
      issue_pass <= 3'd0;
      issue_term <= 3'd0;
    end else begin
      if (grant_tail || grant_head) begin
        issue_active <= 1'b1;
        issue_operation <= grant_tail ? tail_operation : head_operation;
        issue_slot <= grant_tail ? tail_slot : op_slot;
        issue_pass <= 3'd0;
        issue_term <= 3'd0;
      end else if (issue_now) begin
        if (issue_final) begin
          issue_active <= 1'b0;
        end else if (issue_term == 3'(terms(issue_operation) - 1)) begin
          issue_term <= 3'd0;
          issue_pass <= issue_pass + 3'd1;
        end else begin
          issue_term <= issue_term + 3'd1;
        end
      end
    end
  end

  // Select the operands of each multiplier
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_operand
    always_comb begin
      lane_issue_valid[m] = 1'b0;
      lane_issue_first[m] = issue_term == 3'd0;
      lane_a[m] = '0;
      lane_b[m] = '0;
      lane_shift[m] = 5'd0;
      lane_allowed[m] = 1'b0;
      for (int pass = 0; pass < MAX_PASSES; pass++) begin
        if (issue_pass == 3'(pass)) begin
          lane_issue_valid[m] = issue_now && element_used(issue_operation, pass * MULTIPLIERS + m);
          if (pass * MULTIPLIERS + m < elements(issue_operation)) begin
            {lane_a[m], lane_b[m], lane_shift[m]} = operands(pass * MULTIPLIERS + m);
          end
          lane_allowed[m] = pass * MULTIPLIERS + m < LAYERS && in_fit[clamp(pass * MULTIPLIERS + m, LAYERS)]
                            && (issue_operation == OP_CHI2 || k != 3'(pass * MULTIPLIERS + m));
        end
      end
    end

    // Carry the element flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid[m] <= 1'b0;
        stage2_valid[m] <= 1'b0;
        stage3_valid[m] <= 1'b0;
      end else begin
        stage1_valid[m] <= lane_issue_valid[m];
        stage2_valid[m] <= stage1_valid[m];
        stage3_valid[m] <= stage2_valid[m] && stage2_last;
      end
    end

    always_ff @(posedge clk) begin
      stage1_shift[m] <= lane_shift[m];
      stage1_allowed[m] <= lane_allowed[m];
      stage2_shift[m] <= stage1_shift[m];
      stage2_allowed[m] <= stage1_allowed[m];
      if (stage2_any && stage2_last) begin
        stage3_shift[m] <= stage2_shift[m];
        stage3_allowed[m] <= stage2_allowed[m];
      end
    end

    // Start with the rounding offset or the value updated in place
    always_comb begin
      lane_init[m] = '0;
      for (int pass = 0; pass < MAX_PASSES; pass++) begin
        if (stage1_pass == 3'(pass)) begin
          lane_init[m] = start_value(pass * MULTIPLIERS + m, stage1_operation, stage1_slot, stage1_shift[m]);
        end
      end
    end

    // Round fixed shifts with the last sum
    always_comb begin
      fast_write[m] = 1'b0;
      fast_shifted[m] = lane_sum[m] >>> 14;
      if (stage2_valid[m] && stage2_last) begin
        case (stage2_operation)
          OP_P, OP_HM, OP_R, OP_G, OP_HG: begin
            fast_write[m] = 1'b1;
          end
          OP_D: begin
            fast_write[m] = 1'b1;
            fast_shifted[m] = lane_sum[m] >>> 16;
          end
          OP_C_UPDATE, OP_P_UPDATE, OP_R_UPDATE, OP_D_UPDATE: begin
            fast_write[m] = 1'b1;
            fast_shifted[m] = lane_sum[m] >>> GAIN;
          end
          default: fast_write[m] = 1'b0;
        endcase
      end
      fast_value[m] = saturate(fast_shifted[m]);
    end

    // A value that the track depends on clamps: p and r of the full fit, g, C and p of a
    // downdate, and hg, r and d of the hits that stay in the fit (the last rejection updates
    // no C)
    always_comb begin
      fast_clamp[m] = 1'b0;
      if (fast_write[m] && clamps(fast_shifted[m])) begin
        case (stage2_operation)
          OP_P, OP_R, OP_G, OP_C_UPDATE, OP_P_UPDATE: fast_clamp[m] = 1'b1;
          OP_HG, OP_R_UPDATE, OP_D_UPDATE: fast_clamp[m] = stage2_allowed[m];
          default: fast_clamp[m] = 1'b0;
        endcase
      end
    end

    // A quotient sum stays below 2^36 and is shifted by at least 4
    assign slow_base[m] = lane_accumulator[m][36:4];

    always_comb begin
      slow_shifted[m] = ACCUMULATOR'(slow_base[m] >>> (stage3_shift[m] - 5'd4));
      slow_value[m] = saturate(slow_shifted[m]);
      case (stage3_operation)
        OP_U, OP_W_K, OP_GD, OP_HGD: slow_write[m] = stage3_valid[m];
        default: slow_write[m] = 1'b0;
      endcase
      // A gain clamps: gd, or hgd of a hit that stays in the fit
      slow_clamp[m] = 1'b0;
      if (slow_write[m] && clamps(slow_shifted[m])) begin
        case (stage3_operation)
          OP_GD: slow_clamp[m] = 1'b1;
          OP_HGD: slow_clamp[m] = stage3_allowed[m];
          default: slow_clamp[m] = 1'b0;
        endcase
      end
    end
  end

  // Register each lane's clamp
  // The flags are registered ahead of their OR, which keeps it off the lanes' sum paths, and
  // reach the guarded flag a cycle after the write. The track's status reads them too, so
  // that a clamp in the last update counts if the track leaves in the cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_seen <= '0;
      fast_clamp_seen <= '0;
    end else begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        clamp_seen[m] <= slow_clamp[m];
        fast_clamp_seen[m] <= fast_clamp[m];
      end
    end
  end

  assign clamp_pending = |clamp_seen || (|fast_clamp_seen && !clamp_in_head);

  // A clamp of the full fit's p belongs to the head's slot, since P runs in the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_in_head <= 1'b0;
      clamp_slot <= 1'b0;
      slot_p_clamped[0] <= 1'b0;
      slot_p_clamped[1] <= 1'b0;
    end else begin
      clamp_in_head <= stage2_operation == OP_P;
      clamp_slot <= stage2_slot;
      if (take) begin
        slot_p_clamped[load_slot] <= 1'b0;
      end
      if (|fast_clamp_seen && clamp_in_head) begin
        slot_p_clamped[clamp_slot] <= 1'b1;
      end
    end
  end

  // Carry the operation along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_any <= 1'b0;
      stage2_any <= 1'b0;
    end else begin
      stage1_any <= issue_now;
      stage2_any <= stage1_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      stage1_last <= issue_term == 3'(terms(issue_operation) - 1);
      stage1_operation <= issue_operation;
      stage1_slot <= issue_slot;
      stage1_pass <= issue_pass;
    end
    if (stage1_any) begin
      stage2_last <= stage1_last;
      stage2_operation <= stage1_operation;
      stage2_slot <= stage1_slot;
      stage2_pass <= stage1_pass;
    end
    if (stage2_any && stage2_last) begin
      stage3_operation <= stage2_operation;
      stage3_pass <= stage2_pass;
    end
  end

  // Connect the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]                    issue_valid;
    logic [1:0]                    issue_first;
    logic signed [17:0]            issue_a [2];
    logic signed [18:0]            issue_b [2];
    logic signed [ACCUMULATOR-1:0] stage_init [2];
    logic signed [36:0]            product [2];
    logic signed [ACCUMULATOR-1:0] sum [2];
    logic signed [ACCUMULATOR-1:0] accumulator [2];

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign issue_valid[side] = lane_issue_valid[2 * lane + side];
      assign issue_first[side] = lane_issue_first[2 * lane + side];
      assign issue_a[side] = lane_a[2 * lane + side];
      assign issue_b[side] = lane_b[2 * lane + side];
      assign stage_init[side] = lane_init[2 * lane + side];
      assign lane_product[2 * lane + side] = product[side];
      assign lane_sum[2 * lane + side] = sum[side];
      assign lane_accumulator[2 * lane + side] = accumulator[side];
    end

    fit_lane #(
      .ACCUMULATOR (ACCUMULATOR)
    ) u_fit_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .issue_valid   (issue_valid),
      .issue_first   (issue_first),
      .issue_a       (issue_a),
      .issue_b       (issue_b),
      .stage_init    (stage_init),
      .product       (product),
      .sum           (sum),
      .accumulator   (accumulator)
    );

    // Sum the chi-square terms of the lane, of the hits in the fit
    always_ff @(posedge clk) begin
      lane_total[lane] <= ((stage2_valid[2 * lane] && stage2_last && stage2_allowed[2 * lane]
                            && stage2_operation == OP_CHI2)
                           ? (ACCUMULATOR + 1)'(lane_sum[2 * lane]) : '0)
                        + ((stage2_valid[2 * lane + 1] && stage2_last && stage2_allowed[2 * lane + 1]
                            && stage2_operation == OP_CHI2)
                           ? (ACCUMULATOR + 1)'(lane_sum[2 * lane + 1]) : '0);
    end
  end

  // Add the lane sums to chi2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_first <= 1'b0;
    end else begin
      total_valid <= stage2_valid[0] && stage2_last && stage2_operation == OP_CHI2;
      total_first <= stage2_operation == OP_CHI2 && stage2_pass == 3'd0;
    end
  end

  always_comb begin
    chi2_sum = total_first ? '0 : chi2;
    for (int lane = 0; lane < LANES; lane++) begin
      chi2_sum = chi2_sum + 48'(lane_total[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      chi2 <= chi2_sum;
    end
  end

  // Forward shifted results to the operands
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      quotient_next[layer] = quotient[layer];
      hgd_next[layer] = hgd_value[layer];
      if (slow_write[layer % MULTIPLIERS] && stage3_pass == 3'(layer / MULTIPLIERS)) begin
        if (stage3_operation == OP_U) begin
          quotient_next[layer] = slow_value[layer % MULTIPLIERS];
        end
        if (stage3_operation == OP_HGD) begin
          hgd_next[layer] = slow_value[layer % MULTIPLIERS];
        end
      end
    end
    for (int column = 0; column < PARAMETERS; column++) begin
      gd_next[column] = gd_value[column];
      if (slow_write[column % MULTIPLIERS] && stage3_pass == 3'(column / MULTIPLIERS)
          && stage3_operation == OP_GD) begin
        gd_next[column] = slow_value[column % MULTIPLIERS];
      end
    end
    w_k_next = (slow_write[0] && stage3_operation == OP_W_K) ? slow_value[0] : w_k;
  end

  // Write the tail registers
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (fast_write[layer % MULTIPLIERS] && stage2_pass == 3'(layer / MULTIPLIERS)) begin
        if (stage2_operation == OP_R
            || (stage2_operation == OP_R_UPDATE && stage2_allowed[layer % MULTIPLIERS])) begin
          r_value[layer] <= fast_value[layer % MULTIPLIERS];
        end
        if (stage2_operation == OP_HG) begin
          hg_value[layer] <= fast_value[layer % MULTIPLIERS];
        end
      end
      if (slow_write[layer % MULTIPLIERS] && stage3_pass == 3'(layer / MULTIPLIERS)) begin
        if (stage3_operation == OP_U) begin
          quotient[layer] <= slow_value[layer % MULTIPLIERS];
        end
        if (stage3_operation == OP_HGD) begin
          hgd_value[layer] <= slow_value[layer % MULTIPLIERS];
        end
      end
    end
    for (int column = 0; column < PARAMETERS; column++) begin
      if (fast_write[column % MULTIPLIERS] && stage2_pass == 3'(column / MULTIPLIERS)
          && stage2_operation == OP_G) begin
        g_value[column] <= fast_value[column % MULTIPLIERS];
      end
      if (slow_write[column % MULTIPLIERS] && stage3_pass == 3'(column / MULTIPLIERS)
          && stage3_operation == OP_GD) begin
        gd_value[column] <= slow_value[column % MULTIPLIERS];
      end
    end
  end

  // Find each d that a downdate leaves below a quarter of its value, within its rounding error
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      replaced_d[m] = '0;
      for (int pass = 0; pass < GROUPS; pass++) begin
        if (stage2_pass == 3'(pass) && pass * MULTIPLIERS + m < LAYERS) begin
          replaced_d[m] = slot_d[stage2_slot][clamp(pass * MULTIPLIERS + m, LAYERS)];
        end
      end
      precision_lost[m] = (20'(fast_value[m]) <<< 2) < 20'(replaced_d[m]);
    end
  end

  // Write p and d of the slots
  always_ff @(posedge clk) begin
    for (int column = 0; column < PARAMETERS; column++) begin
      if (fast_write[column % MULTIPLIERS] && stage2_pass == 3'(column / MULTIPLIERS)
          && (stage2_operation == OP_P
              || stage2_operation == OP_P_UPDATE)) begin
        slot_p[stage2_slot][column] <= fast_value[column % MULTIPLIERS];
      end
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (fast_write[layer % MULTIPLIERS] && stage2_pass == 3'(layer / MULTIPLIERS)
          && (stage2_operation == OP_HM
              || stage2_operation == OP_D
              || (stage2_operation == OP_D_UPDATE && stage2_allowed[layer % MULTIPLIERS]))) begin
        // A d that has lost its precision is written as 0, which every guard takes as guarded
        if (stage2_operation == OP_D_UPDATE && precision_lost[layer % MULTIPLIERS]) begin
          slot_d[stage2_slot][layer] <= '0;
        end else begin
          slot_d[stage2_slot][layer] <= fast_value[layer % MULTIPLIERS];
        end
      end
    end
  end

  // Compare 256 r^2 in the products with T2 d in the accumulators, left there by the pass before
  assign threshold_compare = stage2_any && stage2_operation == OP_THRESHOLD && stage2_pass[0];
  assign threshold_last = threshold_compare && stage2_pass == 3'(passes(OP_THRESHOLD) - 1);

  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      above_now[m] = (48'(lane_product[m]) <<< 8) > 48'(lane_accumulator[m]);
    end
  end

  // Keep the flags of earlier layer groups until the last is compared
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer / MULTIPLIERS < GROUPS - 1 && threshold_compare
          && stage2_pass == 3'(2 * (layer / MULTIPLIERS) + 1)) begin
        above[layer] <= above_now[layer % MULTIPLIERS];
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      above_seen[layer] = (layer / MULTIPLIERS == GROUPS - 1) ? above_now[layer % MULTIPLIERS] : above[layer];
      tail_d[layer] = slot_d[tail_slot][layer];
    end
    contender = eligible & above_seen;
  end

  // Register the hits that may be rejected, whose inputs settle well before the compare
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      eligible[layer] <= in_fit[layer] && slot_d[tail_slot][layer] > $signed({1'b0, slot_guard[tail_slot]});
    end
  end

  pull_select #(
    .LAYERS (LAYERS)
  ) u_pull_select (
    .clk       (clk),
    .r         (r_value),
    .d         (tail_d),
    .contender (contender),
    .found     (choice_found),
    .hit       (choice_hit)
  );

  // Serve the tail's d[k] first, then the tail's V, then the head's, through one V selection
  assign v_request_slot = tail_reciprocal ? tail_slot : v_slot;
  assign v_request_index = tail_reciprocal ? tail_reciprocal_index : head_reciprocal_index;

  always_comb begin
    reciprocal_request = tail_reciprocal || head_reciprocal;
    reciprocal_value = slot_v[v_request_slot][v_request_index];
    reciprocal_tag = {TO_MANT_V, v_request_slot, v_request_index};
    if (remove_request) begin
      reciprocal_request = 1'b1;
      reciprocal_value = removed_d;
      reciprocal_tag = {TO_MANT_D, tail_slot, k};
    end
  end

  reciprocal_unit #(
    .TAG (5)
  ) u_reciprocal_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (reciprocal_request),
    .request_value (reciprocal_value),
    .request_tag   (reciprocal_tag),
    .result_valid  (reciprocal_valid),
    .result_mant   (reciprocal_mant),
    .result_n      (reciprocal_n),
    .result_tag    (reciprocal_result_tag)
  );

  always_ff @(posedge clk) begin
    if (reciprocal_valid && reciprocal_result_tag[4] == TO_MANT_V) begin
      mant_v[reciprocal_result_tag[2:0]] <= reciprocal_mant;
      n_v[reciprocal_result_tag[2:0]] <= reciprocal_n;
    end
    if (reciprocal_valid && reciprocal_result_tag[4] == TO_MANT_D) begin
      mant_k <= reciprocal_mant;
      n_k <= reciprocal_n;
    end
  end

  // Offer the track; it is written when the output takes it
  always_comb begin
    trk_data = '0;
    trk_data[120:114] = slot_sector[tail_slot];
    if (slot_through[tail_slot]) begin
      trk_data[113:106] = slot_mask[tail_slot];
      trk_data[122:121] = 2'd1;
    end else begin
      for (int column = 0; column < PARAMETERS; column++) begin
        trk_data[18 * column +: 18] = slot_p[tail_slot][column];
      end
      if (chi2 <= 48'sd0) begin
        trk_data[105:90] = 16'd0;
      end else if (chi2 >= 48'sd4194272) begin
        trk_data[105:90] = 16'hFFFF;
      end else begin
        trk_data[105:90] = 16'((chi2 + 48'sd32) >>> 6);
      end
      trk_data[113:106] = in_fit;
      trk_data[122:121] = (guarded || clamp_pending || slot_far[tail_slot] || slot_p_clamped[tail_slot]
                           || (tail_state == TAIL_CHECK && guard_any)) ? 2'd2 : 2'd0;
      trk_data[124:123] = rejected;
    end
  end

  assign busy = loading || head_pending[0] || head_pending[1] || slot_used[0] || slot_used[1];

endmodule
