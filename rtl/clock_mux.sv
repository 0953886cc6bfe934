// Clock multiplexer

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Instantiate the cell so that the flow can find the mux by name
  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
