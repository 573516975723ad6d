// Clock gate cell model for simulation

module sg13g2_slgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK,
  input logic SCE
);

  logic enable;

  // latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
