// Output track buffer

module track_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         space,
  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [127:0] trk_data
);

  localparam logic [8:0] SPACE_LIMIT = 9'd254;

  logic         spill_valid;
  logic [127:0] spill_data;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored_count;
  logic         read_pending;
  logic         word_valid;
  logic [127:0] memory_word;
  logic [127:0] read_data;
  logic         output_free;
  logic         queue_empty;
  logic         bypass;
  logic         word_to_output;
  logic         track_waiting;
  logic         output_load;
  logic         read_issue;
  logic         memory_enable;
  logic [7:0]   memory_address;

  // Bypass the memory when nothing is queued ahead
  assign output_free = !trk_valid || trk_ready;
  assign queue_empty = !spill_valid && (stored_count == 9'd0) && !read_pending && !word_valid;
  assign bypass = in_valid && queue_empty && output_free;
  assign word_to_output = word_valid && output_free;

  // Load the output register when a track waits and the register is free
  assign track_waiting = word_valid || (in_valid && queue_empty);
  assign output_load = track_waiting && output_free;

  // Three entries may still arrive after the merger sees space
  assign space = stored_count < SPACE_LIMIT;

  // Read on a free port once the word register can drain
  assign read_issue = !spill_valid && (stored_count != 9'd0) && !read_pending && (!word_valid || !trk_valid);

  // Share the single port, write first
  assign memory_enable = spill_valid | read_issue;
  assign memory_address = spill_valid ? write_pointer : read_pointer;

  sram_256x64 u_memory_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (spill_valid),
    .address    (memory_address),
    .write_data (spill_data[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_256x64 u_memory_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (spill_valid),
    .address    (memory_address),
    .write_data (spill_data[127:64]),
    .read_data  (read_data[127:64])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored_count <= 9'd0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      trk_valid <= 1'b0;
    end else begin
      spill_valid <= in_valid & ~bypass;
      write_pointer <= write_pointer + {7'd0, spill_valid};
      read_pointer <= read_pointer + {7'd0, read_issue};
      stored_count <= stored_count + {8'd0, spill_valid} - {8'd0, read_issue};
      read_pending <= read_issue;
      word_valid <= read_pending | (word_valid & ~word_to_output);
      trk_valid <= output_load | (trk_valid & ~trk_ready);
    end
  end

  // Write register in front of the macros
  always_ff @(posedge clk) begin
    spill_data <= in_data;
  end

  // Capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    memory_word <= read_data;
  end

  // Output register at the east pins
  always_ff @(posedge clk) begin
    if (output_load) begin
      trk_data <= word_valid ? memory_word : in_data;
    end
  end

endmodule
