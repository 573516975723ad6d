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

  logic [2:0]   credit_count;
  logic         send;

  // Take the engine's track while a merger entry is free; the engine holds it until then
  assign track_ready = credit_count != 3'd0;
  assign send = track_valid & track_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= LINK_CREDITS;
      trk_valid <= 1'b0;
      stat_tracks <= 1'b0;
      stat_rejects <= 2'd0;
    end else begin
      credit_count <= credit_count - {2'd0, send} + {2'd0, trk_credit};
      trk_valid <= send;
      stat_tracks <= send;
      stat_rejects <= send ? track_data[124:123] : 2'd0;
    end
  end

  // Output register at the pins
  always_ff @(posedge clk) begin
    if (send) begin
      trk_data <= track_data;
    end
  end

  assign busy = track_valid | trk_valid;

endmodule
