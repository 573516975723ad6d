// Track merger

module track_merger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         part_trk_valid,
  input  logic [3:0][127:0]  part_trk_data,
  output logic [3:0]         part_trk_credit,
  input  logic [3:0]         part_stat_tracks,
  input  logic [3:0][1:0]    part_stat_rejects,
  output logic               merged_valid,
  output logic [127:0]       merged_data,
  input  logic               buffer_space,
  input  logic               scan_en,
  output logic [31:0]        trk_count,
  output logic [31:0]        rej_count
);

  logic [3:0][3:0][127:0] queue_entry;
  logic [3:0][1:0]    write_pointer;
  logic [3:0][1:0]    read_pointer;
  logic [3:0][2:0]    queue_fill;
  logic [3:0]         request;
  logic [3:0]         grant;
  logic [1:0]         granted_part;
  logic [1:0]         last_served;
  logic [1:0]         part_index;
  logic               found;
  logic [3:0]         stat_tracks_pin;
  logic [3:0][1:0]    stat_rejects_pin;
  logic [3:0][3:0]    entry_write;
  logic [3:0][3:0]    clk_entry;
  logic [2:0]         track_sum;
  logic [3:0]         reject_sum;

  // Queue every track as it arrives
  // Each queue entry has its own clock gate, open only in the cycle that writes it, so
  // that the 2,048 queue bits take no clock while no track arrives.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_write[part][entry] = part_trk_valid[part] && (write_pointer[part] == entry[1:0]);
      end
    end
  end

  for (genvar part = 0; part < 4; part++) begin : gen_queue
    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write[part][entry]),
        .test_enable (scan_en),
        .clk_gated   (clk_entry[part][entry])
      );

      always_ff @(posedge clk_entry[part][entry]) begin
        queue_entry[part][entry] <= part_trk_data[part];
      end
    end
  end

  // Round robin, starting after the last partition served
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      request[part] = queue_fill[part] != 3'd0;
    end
    grant = 4'd0;
    granted_part = last_served;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      part_index = last_served + step[1:0];
      if (!found && buffer_space && request[part_index]) begin
        grant[part_index] = 1'b1;
        granted_part = part_index;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_fill <= '0;
      last_served <= 2'd3;
      part_trk_credit <= 4'd0;
      merged_valid <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        write_pointer[part] <= write_pointer[part] + {1'b0, part_trk_valid[part]};
        read_pointer[part] <= read_pointer[part] + {1'b0, grant[part]};
        queue_fill[part] <= queue_fill[part] + {2'd0, part_trk_valid[part]} - {2'd0, grant[part]};
      end
      if (found) begin
        last_served <= granted_part;
      end
      part_trk_credit <= grant;
      merged_valid <= found;
    end
  end

  // Register the head of the chosen queue for the output buffer
  always_ff @(posedge clk) begin
    if (found) begin
      merged_data <= queue_entry[granted_part][read_pointer[granted_part]];
    end
  end

  // Track and rejection counters
  always_comb begin
    track_sum = 3'd0;
    reject_sum = 4'd0;
    for (int part = 0; part < 4; part++) begin
      track_sum = track_sum + {2'd0, stat_tracks_pin[part]};
      reject_sum = reject_sum + {2'd0, stat_rejects_pin[part]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tracks_pin <= 4'd0;
      stat_rejects_pin <= '0;
      trk_count <= 32'd0;
      rej_count <= 32'd0;
    end else begin
      stat_tracks_pin <= part_stat_tracks;
      stat_rejects_pin <= part_stat_rejects;
      trk_count <= trk_count + {29'd0, track_sum};
      rej_count <= rej_count + {28'd0, reject_sum};
    end
  end

endmodule
