// Candidate buffer

module candidate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         cand_valid,
  output logic [127:0] cand_data,
  input  logic         cand_take,
  output logic         cand_credit,
  output logic         busy
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored_count;
  logic         read_pending;
  logic         word_valid;
  logic [127:0] memory_word;
  logic [127:0] read_data;
  logic         read_issue;
  logic         prefetch_load;
  logic         bypass;
  logic         bypass_credit;
  logic         memory_write;
  logic         taken;
  logic         memory_enable;
  logic [7:0]   memory_address;

  // Read only on a free port with room behind the macro
  assign read_issue = !write_valid && (stored_count != 9'd0) && !read_pending && !(word_valid && cand_valid);
  assign prefetch_load = word_valid && !cand_valid;
  assign taken = cand_valid && cand_take;

  // Pass a candidate that finds the buffer empty straight to the prefetch register
  assign bypass = write_valid && (stored_count == 9'd0) && !read_pending && !word_valid && !cand_valid;

  // Share the single port, write first
  assign memory_write = write_valid & ~bypass;
  assign memory_enable = memory_write | read_issue;
  assign memory_address = write_valid ? write_pointer : read_pointer;

  sram_256x64 u_memory_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_256x64 u_memory_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // Pointers, fill and stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored_count <= 9'd0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      cand_valid <= 1'b0;
      cand_credit <= 1'b0;
      bypass_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, memory_write};
      read_pointer <= read_pointer + {7'd0, read_issue};
      stored_count <= stored_count + {8'd0, memory_write} - {8'd0, read_issue};
      read_pending <= read_issue;
      word_valid <= read_pending | (word_valid & ~prefetch_load);
      cand_valid <= prefetch_load | bypass | (cand_valid & ~taken);
      // Return a passed candidate's credit when a read would have, a cycle later, so that
      // stat_busy still rises in the cycle before the pulse
      bypass_credit <= bypass;
      cand_credit <= read_issue | bypass_credit;
    end
  end

  // Capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    memory_word <= read_data;
  end

  // Prefetch register for the engine
  always_ff @(posedge clk) begin
    if (bypass) begin
      cand_data <= write_data;
    end else if (prefetch_load) begin
      cand_data <= memory_word;
    end
  end

  assign busy = write_valid | (stored_count != 9'd0) | read_pending | word_valid | cand_valid | bypass_credit | cand_credit;

endmodule
