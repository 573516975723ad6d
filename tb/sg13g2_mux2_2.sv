// Two-input multiplexer cell model for simulation

module sg13g2_mux2_2 (
  output logic X,
  input logic A0,
  input logic A1,
  input logic S
);

  assign X = S ? A1 : A0;

endmodule
