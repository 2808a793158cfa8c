// Static clock select between the functional and the test clock.
module rdo_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,          // static: changes only while both clocks are stopped or in reset
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
