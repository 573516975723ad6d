// Reciprocal unit

module reciprocal_unit #(
  parameter int TAG = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_valid,
  input  logic [17:0]     request_value,
  input  logic [TAG-1:0]  request_tag,
  output logic            result_valid,
  output logic [17:0]     result_mant,
  output logic [4:0]      result_n,
  output logic [TAG-1:0]  result_tag
);

  // Three quotient bits a stage after normalisation, 17 bits in all
  localparam int STEP = 3;
  localparam int QUOTIENT = 17;
  localparam int STAGES = (QUOTIENT + STEP - 1) / STEP;

  logic [16:0]    positive;
  logic [4:0]     leading;
  logic [17:0]    normal;

  logic           stage_valid [STAGES];
  logic [TAG-1:0] stage_tag [STAGES];
  logic [4:0]     stage_n [STAGES];
  logic           stage_power [STAGES];
  logic [17:0]    stage_divisor [STAGES];
  logic [17:0]    stage_remainder [STAGES];
  logic [17:0]    stage_quotient [STAGES];
  logic [17:0]    last_quotient;

  // Clamp to 1 and find the leading one
  always_comb begin
    if (request_value[17] || request_value == 18'd0) begin
      positive = 17'd1;
    end else begin
      positive = request_value[16:0];
    end
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (positive[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
    normal = {positive, 1'b0} << (5'd16 - leading);
  end

  // Normalised divisor; quotient bit 17 is always set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      stage_tag[0] <= request_tag;
      stage_n[0] <= leading;
      stage_power[0] <= (normal == 18'h20000);
      stage_divisor[0] <= normal;
      stage_remainder[0] <= 18'(~normal + 18'd1);
      stage_quotient[0] <= 18'd1;
    end
  end

  // Restoring division, STEP bits a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = QUOTIENT - 1 - stage * STEP;
    localparam int COUNT = (FIRST + 1 < STEP) ? FIRST + 1 : STEP;

    logic [17:0] remainder;
    logic [17:0] quotient;
    logic [19:0] difference;

    // One subtraction a bit; its borrow decides the bit
    always_comb begin
      remainder = stage_remainder[stage];
      quotient = stage_quotient[stage];
      for (int step = 0; step < COUNT; step++) begin
        difference = {1'b0, remainder, 1'b0} - {2'b00, stage_divisor[stage]};
        if (difference[19:18] == 2'b00) begin
          remainder = difference[17:0];
          quotient = {quotient[16:0], 1'b1};
        end else begin
          remainder = {remainder[16:0], 1'b0};
          quotient = {quotient[16:0], 1'b0};
        end
      end
    end

    if (stage == STAGES - 1) begin : g_last
      assign last_quotient = quotient;
    end else begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[stage+1] <= 1'b0;
        end else begin
          stage_valid[stage+1] <= stage_valid[stage];
        end
      end

      // Load every cycle, since the valid flag travels beside the data
      always_ff @(posedge clk) begin
        stage_tag[stage+1] <= stage_tag[stage];
        stage_n[stage+1] <= stage_n[stage];
        stage_power[stage+1] <= stage_power[stage];
        stage_divisor[stage+1] <= stage_divisor[stage];
        stage_remainder[stage+1] <= remainder;
        stage_quotient[stage+1] <= quotient;
      end
    end
  end

  // The last stage feeds the destination register; a power of two gives
  // 2^18, which is clamped
  assign result_valid = stage_valid[STAGES-1];
  assign result_tag = stage_tag[STAGES-1];
  assign result_n = stage_n[STAGES-1];
  assign result_mant = stage_power[STAGES-1] ? 18'h3FFFF : last_quotient;

endmodule
