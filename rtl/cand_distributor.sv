// Candidate distributor

module cand_distributor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic [127:0]       cand_data,
  output logic [3:0]         part_cand_valid,
  output logic [3:0][127:0]  part_cand_data,
  input  logic [3:0]         part_cand_credit,
  output logic [3:0]         candidate_waiting,
  output logic [31:0]        cand_count
);

  localparam logic [8:0] BUFFER_CREDITS = 9'd256;

  logic               accept;
  logic               accepted;
  logic               entry_valid;
  logic [127:0]       entry_data;
  logic               extra_valid;
  logic [127:0]       extra_data;
  logic               entry_taken;
  logic               entry_free;
  logic [3:0]         entry_for;
  logic [3:0]         extra_for;
  logic [3:0]         can_send;
  logic [3:0]         send;
  logic [3:0]         entry_taken_by;
  logic [3:0]         skid_load;
  logic [3:0]         skid_valid;
  logic [3:0][127:0]  skid_data;
  logic [3:0][8:0]    credit_count;
  logic [3:0]         credit_return;

  assign accept = cand_valid & cand_ready;

  // Decode the partition from sector bits [6:5]
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      entry_for[part] = entry_valid && (entry_data[126:125] == part[1:0]);
      extra_for[part] = extra_valid && (extra_data[126:125] == part[1:0]);
      can_send[part] = credit_count[part] != 9'd0;
      send[part] = can_send[part] && (skid_valid[part] || entry_for[part]);
      entry_taken_by[part] = entry_for[part] && (!skid_valid[part] || can_send[part]);
      skid_load[part] = entry_for[part] && (skid_valid[part] == can_send[part]);
    end
  end

  assign entry_taken = |entry_taken_by;
  assign entry_free = !entry_valid || entry_taken;

  // Input register with a skid entry behind the registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      extra_valid <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      if (entry_free) begin
        entry_valid <= extra_valid | accept;
        extra_valid <= 1'b0;
        cand_ready <= 1'b1;
      end else begin
        extra_valid <= extra_valid | accept;
        cand_ready <= !(extra_valid || accept);
      end
    end
  end

  // Load both data registers from internal enables only, to keep the valid port off their selects
  always_ff @(posedge clk) begin
    if (entry_free) begin
      if (extra_valid) begin
        entry_data <= extra_data;
      end else begin
        entry_data <= cand_data;
      end
    end
    if (!entry_free && !extra_valid) begin
      extra_data <= cand_data;
    end
  end

  // Skid register and output register of each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 4'd0;
      part_cand_valid <= 4'd0;
      credit_return <= 4'd0;
      for (int part = 0; part < 4; part++) begin
        credit_count[part] <= BUFFER_CREDITS;
      end
    end else begin
      skid_valid <= skid_load | (skid_valid & ~can_send);
      part_cand_valid <= send;
      credit_return <= part_cand_credit;
      for (int part = 0; part < 4; part++) begin
        credit_count[part] <= credit_count[part] - {8'd0, send[part]} + {8'd0, credit_return[part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (skid_load[part]) begin
        skid_data[part] <= entry_data;
      end
      if (send[part]) begin
        part_cand_data[part] <= skid_valid[part] ? skid_data[part] : entry_data;
      end
    end
  end

  // Candidates held for each partition wake its clock
  assign candidate_waiting = skid_valid | entry_for | extra_for;

  // Count accepted candidates one cycle late, so the port sees no adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      cand_count <= 32'd0;
    end else begin
      accepted <= accept;
      cand_count <= cand_count + {31'd0, accepted};
    end
  end

endmodule
