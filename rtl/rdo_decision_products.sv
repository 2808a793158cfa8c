// Two shared signed 17x17 products and their sum, in three register stages:
// the selected operands, the products of their halves, and the sum.
module rdo_decision_products (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               issue,     // the operands below are registered
  input  logic               multiply,  // the registered operands are multiplied
  input  logic signed [16:0] left_i,
  input  logic signed [16:0] right_i,
  input  logic signed [16:0] left_q,
  input  logic signed [16:0] right_q,
  input  logic signed [34:0] offset,    // third stage, subtracted from the sum
  output logic signed [25:0] low_i,     // left_i * right_i[8:0]
  output logic signed [25:0] low_q,     // left_q * right_q[8:0]
  output logic signed [34:0] total      // left_i * right_i + left_q * right_q - offset
);

  logic signed [16:0] operand_left_i;
  logic signed [16:0] operand_right_i;
  logic signed [16:0] operand_left_q;
  logic signed [16:0] operand_right_q;
  logic signed [24:0] high_i;           // left_i * right_i[16:9]
  logic signed [24:0] high_q;
  logic               operand_clk;
  logic               gated_clk;

  // OPERANDS
  // The operand select and the multiplier took 6.4 ns of the 7.14 ns cycle
  // at the slow corner in one stage, so the selected operands are registered
  // first.
  rdo_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_left_i <= left_i;
    operand_right_i <= right_i;
    operand_left_q <= left_q;
    operand_right_q <= right_q;
  end

  rdo_clock_gate u_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PRODUCTS OF THE HALVES
  always_ff @(posedge gated_clk) begin
    low_i <= operand_left_i * $signed({1'b0, operand_right_i[8:0]});
    high_i <= operand_left_i * $signed(operand_right_i[16:9]);
    low_q <= operand_left_q * $signed({1'b0, operand_right_q[8:0]});
    high_q <= operand_left_q * $signed(operand_right_q[16:9]);
  end

  // SUM
  assign total = (35'(high_i) <<< 9) + 35'(low_i) + (35'(high_q) <<< 9) + 35'(low_q) - offset;

endmodule
