// Latch-based clock gate with a scan test enable.
module rdo_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,        // scan_en: every gated register shifts
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
