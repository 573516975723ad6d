// Pull selection

module pull_select #(
  parameter int LAYERS = 8
) (
  input  logic               clk,
  input  logic signed [17:0] r [LAYERS],
  input  logic signed [17:0] d [LAYERS],
  input  logic [LAYERS-1:0]  contender,
  output logic               found,
  output logic [2:0]         hit
);

  logic [8:0]         log_r [LAYERS];
  logic [8:0]         log_d [LAYERS];
  logic signed [10:0] metric [LAYERS];
  logic [LAYERS-1:0]  ahead [LAYERS];  // upper triangle

  // Leading-one position and the four bits below it
  function automatic logic [8:0] log_value(input logic [17:0] x);
    logic [4:0]  n;
    logic [21:0] padded;
    n = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (x[b]) begin
        n = 5'(b);
      end
    end
    padded = {x, 4'd0};
    return {n, padded[n +: 4]};
  endfunction

  // Logarithms one cycle after r and d are written, the order of each pair a cycle later
  // Neither holds a meaning for a hit with r = 0 or d < 1, which is never a contender.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      log_r[layer] <= log_value(r[layer][17] ? 18'(-r[layer]) : r[layer]);
      log_d[layer] <= log_value(d[layer]);
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      metric[layer] = $signed({1'b0, log_r[layer], 1'b0}) - $signed({2'b00, log_d[layer]});
    end
  end

  always_ff @(posedge clk) begin
    for (int first = 0; first < LAYERS; first++) begin
      for (int second = first + 1; second < LAYERS; second++) begin
        ahead[first][second] <= metric[first] >= metric[second];
      end
    end
  end

  // Pick the contender ahead of every other; the lower layer wins a tie
  always_comb begin
    found = |contender;
    hit = 3'd0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic winner;
      winner = contender[layer];
      for (int other = 0; other < LAYERS; other++) begin
        if (other < layer && contender[other] && ahead[other][layer]) begin
          winner = 1'b0;
        end
        if (other > layer && contender[other] && !ahead[layer][other]) begin
          winner = 1'b0;
        end
      end
      if (winner) begin
        hit = hit | 3'(layer);
      end
    end
  end

endmodule
