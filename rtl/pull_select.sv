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

  logic [10:0]        log_r [LAYERS];
  logic [10:0]        log_d [LAYERS];
  logic signed [12:0] metric [LAYERS];
  logic [LAYERS-1:0]  ahead [LAYERS];  // upper triangle

  // round(64 log2(1 + j / 64))
  function automatic logic [5:0] log_fraction(input logic [5:0] j);
    case (j)
      6'd0: log_fraction = 6'd0;
      6'd1: log_fraction = 6'd1;
      6'd2: log_fraction = 6'd3;
      6'd3: log_fraction = 6'd4;
      6'd4: log_fraction = 6'd6;
      6'd5: log_fraction = 6'd7;
      6'd6: log_fraction = 6'd8;
      6'd7: log_fraction = 6'd10;
      6'd8: log_fraction = 6'd11;
      6'd9: log_fraction = 6'd12;
      6'd10: log_fraction = 6'd13;
      6'd11: log_fraction = 6'd15;
      6'd12: log_fraction = 6'd16;
      6'd13: log_fraction = 6'd17;
      6'd14: log_fraction = 6'd18;
      6'd15: log_fraction = 6'd19;
      6'd16: log_fraction = 6'd21;
      6'd17: log_fraction = 6'd22;
      6'd18: log_fraction = 6'd23;
      6'd19: log_fraction = 6'd24;
      6'd20: log_fraction = 6'd25;
      6'd21: log_fraction = 6'd26;
      6'd22: log_fraction = 6'd27;
      6'd23: log_fraction = 6'd28;
      6'd24: log_fraction = 6'd29;
      6'd25: log_fraction = 6'd30;
      6'd26: log_fraction = 6'd31;
      6'd27: log_fraction = 6'd32;
      6'd28: log_fraction = 6'd34;
      6'd29: log_fraction = 6'd35;
      6'd30: log_fraction = 6'd35;
      6'd31: log_fraction = 6'd36;
      6'd32: log_fraction = 6'd37;
      6'd33: log_fraction = 6'd38;
      6'd34: log_fraction = 6'd39;
      6'd35: log_fraction = 6'd40;
      6'd36: log_fraction = 6'd41;
      6'd37: log_fraction = 6'd42;
      6'd38: log_fraction = 6'd43;
      6'd39: log_fraction = 6'd44;
      6'd40: log_fraction = 6'd45;
      6'd41: log_fraction = 6'd46;
      6'd42: log_fraction = 6'd47;
      6'd43: log_fraction = 6'd47;
      6'd44: log_fraction = 6'd48;
      6'd45: log_fraction = 6'd49;
      6'd46: log_fraction = 6'd50;
      6'd47: log_fraction = 6'd51;
      6'd48: log_fraction = 6'd52;
      6'd49: log_fraction = 6'd52;
      6'd50: log_fraction = 6'd53;
      6'd51: log_fraction = 6'd54;
      6'd52: log_fraction = 6'd55;
      6'd53: log_fraction = 6'd56;
      6'd54: log_fraction = 6'd56;
      6'd55: log_fraction = 6'd57;
      6'd56: log_fraction = 6'd58;
      6'd57: log_fraction = 6'd59;
      6'd58: log_fraction = 6'd60;
      6'd59: log_fraction = 6'd60;
      6'd60: log_fraction = 6'd61;
      6'd61: log_fraction = 6'd62;
      6'd62: log_fraction = 6'd63;
      6'd63: log_fraction = 6'd63;
    endcase
  endfunction

  // Leading-one position and the table entry of the six bits below it
  function automatic logic [10:0] log_value(input logic [17:0] x);
    logic [4:0]  n;
    logic [23:0] padded;
    n = 5'd0;
    for (int b = 0; b < 18; b++) begin
      if (x[b]) begin
        n = 5'(b);
      end
    end
    padded = {x, 6'd0};
    return {n, log_fraction(padded[n +: 6])};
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
