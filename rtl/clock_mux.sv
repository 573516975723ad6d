// Test clock multiplexer

module clock_mux (
  input  logic clk_main,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_main),
    .A1 (clk_test),
    .S  (test_select)
  );

endmodule
