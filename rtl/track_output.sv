// Track output

module track_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         track_valid,
  input  logic [127:0] track_data,
  output logic         track_ready,
  input  logic         trk_credit,
  output logic         trk_valid,
  output logic [127:0] trk_data,
  output logic         stat_tracks,
  output logic [1:0]   stat_rejects,
  output logic         busy
);

  localparam logic [2:0] LINK_CREDITS = 3'd4;

  logic         hold_valid;
  logic [127:0] hold_data;
  logic [2:0]   credit_count;
  logic         send;
  logic         accept;

  // Send the held track while a merger entry is free
  assign send = hold_valid & (credit_count != 3'd0);
  assign track_ready = ~hold_valid | send;
  assign accept = track_valid & track_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      credit_count <= LINK_CREDITS;
      trk_valid <= 1'b0;
      stat_tracks <= 1'b0;
      stat_rejects <= 2'd0;
    end else begin
      hold_valid <= accept | (hold_valid & ~send);
      credit_count <= credit_count - {2'd0, send} + {2'd0, trk_credit};
      trk_valid <= send;
      stat_tracks <= send;
      stat_rejects <= send ? hold_data[124:123] : 2'd0;
    end
  end

  // Hold stage beside the engine, output register at the pins
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= track_data;
    end
    if (send) begin
      trk_data <= hold_data;
    end
  end

  assign busy = track_valid | hold_valid | trk_valid;

endmodule
