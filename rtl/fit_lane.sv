// Fit lane

module fit_lane #(
  parameter int ACCUMULATOR = 40
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    issue_valid,
  input  logic [1:0]                    issue_first,
  input  logic signed [17:0]            issue_a [2],
  input  logic signed [18:0]            issue_b [2],
  input  logic signed [ACCUMULATOR-1:0] stage_init [2],
  output logic signed [36:0]            product [2],
  output logic signed [ACCUMULATOR-1:0] sum [2],
  output logic signed [ACCUMULATOR-1:0] accumulator [2]
);

  logic [1:0]                    operand_valid;
  logic [1:0]                    operand_first;
  logic [1:0]                    product_valid;
  logic [1:0]                    product_first;
  logic signed [17:0]            operand_a [2];
  logic signed [18:0]            operand_b [2];
  logic signed [ACCUMULATOR-1:0] product_init [2];

  // Valid and first flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 2'b00;
      operand_first <= 2'b00;
      product_valid <= 2'b00;
      product_first <= 2'b00;
    end else begin
      operand_valid <= issue_valid;
      operand_first <= issue_first;
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side

    // Operand registers; a stage without a valid element carries no meaning
    always_ff @(posedge clk) begin
      operand_a[side] <= issue_a[side];
      operand_b[side] <= issue_b[side];
    end

    // First stage: the product
    always_ff @(posedge clk) begin
      product[side] <= operand_a[side] * operand_b[side];
      product_init[side] <= stage_init[side];
    end

    // Second stage: add it to the start value or the accumulator
    always_comb begin
      sum[side] = (product_first[side] ? product_init[side] : accumulator[side])
                + ACCUMULATOR'(product[side]);
    end

    always_ff @(posedge clk) begin
      if (product_valid[side]) begin
        accumulator[side] <= sum[side];
      end
    end

  end

endmodule
