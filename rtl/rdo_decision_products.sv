// Two shared signed 17x17 products and their sum, in two register stages.
module rdo_decision_products (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               issue,
  input  logic signed [16:0] left_i,
  input  logic signed [16:0] right_i,
  input  logic signed [16:0] left_q,
  input  logic signed [16:0] right_q,
  input  logic signed [34:0] offset,    // second stage, subtracted from the sum
  output logic signed [25:0] low_i,     // left_i * right_i[8:0]
  output logic signed [25:0] low_q,     // left_q * right_q[8:0]
  output logic signed [34:0] total      // left_i * right_i + left_q * right_q - offset
);

  logic signed [24:0] high_i;           // left_i * right_i[16:9]
  logic signed [24:0] high_q;
  logic               gated_clk;

  rdo_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PRODUCTS OF THE HALVES
  always_ff @(posedge gated_clk) begin
    low_i <= left_i * $signed({1'b0, right_i[8:0]});
    high_i <= left_i * $signed(right_i[16:9]);
    low_q <= left_q * $signed({1'b0, right_q[8:0]});
    high_q <= left_q * $signed(right_q[16:9]);
  end

  // SUM
  assign total = (35'(high_i) <<< 9) + 35'(low_i) + (35'(high_q) <<< 9) + 35'(low_q) - offset;

endmodule
