// Pull selection

module pull_select #(
  parameter int MULTIPLIERS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pass_valid,
  input  logic [MULTIPLIERS-1:0]   contender,
  input  logic signed [35:0]       q [MULTIPLIERS],
  input  logic [2:0]               hit [MULTIPLIERS],
  output logic                     decision_found,
  output logic [2:0]               decision_hit
);

  // Four multipliers meet in the first stage, the groups in the second
  localparam int GROUPS = (MULTIPLIERS + 3) / 4;
  localparam int PASSES = (8 + MULTIPLIERS - 1) / MULTIPLIERS;

  logic                group_found [GROUPS];
  logic signed [35:0]  group_q [GROUPS];
  logic [2:0]          group_hit [GROUPS];
  logic                group_valid;

  logic                best_found;
  logic [2:0]          best_hit;

  logic                pass_found;
  logic signed [35:0]  pass_q;
  logic [2:0]          pass_hit;
  logic                merged_found;
  logic [2:0]          merged_hit;

  // Largest q in each group of four; the lower hit wins a tie
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic               found;
    logic signed [35:0] value;
    logic [2:0]         index;

    always_comb begin
      found = 1'b0;
      value = '0;
      index = '0;
      for (int member = 4 * group; member < 4 * group + 4 && member < MULTIPLIERS; member++) begin
        if (contender[member] && (!found || q[member] > value)) begin
          found = 1'b1;
          value = q[member];
          index = hit[member];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pass_valid) begin
        group_found[group] <= found;
        group_q[group] <= value;
        group_hit[group] <= index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pass_valid;
    end
  end

  // Largest over the groups
  always_comb begin
    pass_found = 1'b0;
    pass_q = '0;
    pass_hit = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_found[group] && (!pass_found || group_q[group] > pass_q)) begin
        pass_found = 1'b1;
        pass_q = group_q[group];
        pass_hit = group_hit[group];
      end
    end
  end

  // Merge with the earlier passes, which hold the lower hits
  if (PASSES > 1) begin : g_merge
    logic               group_first;
    logic signed [35:0] merged_q;
    logic signed [35:0] best_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_first <= 1'b0;
      end else begin
        group_first <= hit[0] == 3'd0;
      end
    end

    always_comb begin
      merged_found = pass_found || (!group_first && best_found);
      if (group_first || (pass_found && (!best_found || pass_q > best_q))) begin
        merged_q = pass_q;
        merged_hit = pass_hit;
      end else begin
        merged_q = best_q;
        merged_hit = best_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (group_valid) begin
        best_q <= merged_q;
      end
    end
  end else begin : g_single
    always_comb begin
      merged_found = pass_found;
      merged_hit = pass_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (group_valid) begin
      best_found <= merged_found;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      best_hit <= merged_hit;
    end
  end

  // Give the decision in the cycle of the last merge, and hold it after
  assign decision_found = group_valid ? merged_found : best_found;
  assign decision_hit = group_valid ? merged_hit : best_hit;

endmodule
