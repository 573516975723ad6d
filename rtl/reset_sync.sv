// Reset synchronizer

module reset_sync #(
  parameter bit ASSERT_ON_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Clear the first stage at once and release it on an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // Either assert at once or, where state must survive the reset, on the next edge
  if (ASSERT_ON_EDGE) begin : gen_edge
    always_ff @(posedge clk) begin
      second_stage <= first_stage;
    end
  end else begin : gen_at_once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_stage <= 1'b0;
      end else begin
        second_stage <= first_stage;
      end
    end
  end

  // Let the tester drive the reset in test mode
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
