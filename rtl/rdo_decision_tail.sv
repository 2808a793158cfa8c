// Tail weighting and normalization of the sub-sums of one tone.
module rdo_decision_tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [9:0]  tail_weight,
  input  logic [4:0]  sum_shift,
  input  logic        early_valid,
  input  logic [31:0] early_i,
  input  logic [31:0] early_q,
  input  logic        window_valid,
  input  logic [31:0] late_i,
  input  logic [31:0] late_q,
  output logic        x_load,         // pulse: x_i and x_q take the window's values at the next edge
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  logic               weight_second;  // second cycle after early_valid: I sum, Q products
  logic               weight_third;   // third cycle: Q sum
  logic               y_valid;
  logic [31:0]        early_q_held;
  logic [9:0]         weight_held;    // the window's weight, taken with the I product
  logic [9:0]         weight;
  logic [31:0]        operand;
  logic [25:0]        low_product;
  logic signed [25:0] high_product;
  logic [17:0]        partial_low;    // bits 25:8 of w * early[15:0]
  logic signed [25:0] partial_high;   // w * early[31:16]
  logic signed [33:0] weighted;
  logic signed [33:0] weighted_i;     // (w * early_i) >>> 8
  logic signed [33:0] weighted_q;
  logic signed [34:0] y_i;
  logic signed [34:0] y_q;
  logic               partial_clk;
  logic               hold_clk;
  logic               weighted_i_clk;
  logic               weighted_q_clk;
  logic               y_clk;
  logic               x_clk;

  function automatic logic [15:0] saturate(input logic signed [34:0] value, input logic [4:0] shift);
    logic signed [34:0] shifted;
    shifted = value >>> shift;
    if (&shifted[34:15] || !(|shifted[34:15])) begin
      saturate = shifted[15:0];
    end else begin
      saturate = {shifted[34], {15{!shifted[34]}}};
    end
  endfunction

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_second <= 1'b0;
      weight_third <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      weight_second <= early_valid;
      weight_third <= weight_second;
      y_valid <= window_valid;
    end
  end

  // EARLY PRODUCTS
  // One multiplier per tone takes I in the early_valid cycle and Q in the next.
  // The Q product uses the weight held from the I cycle, so a TAIL_WEIGHT
  // write between the two cycles cannot weight I and Q apart.
  rdo_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (early_valid | weight_second),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  rdo_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (early_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  assign operand = early_valid ? early_i : early_q_held;
  assign weight = early_valid ? tail_weight : weight_held;
  assign low_product = weight * operand[15:0];
  assign high_product = $signed({1'b0, weight}) * $signed(operand[31:16]);

  always_ff @(posedge hold_clk) begin
    early_q_held <= early_q;
    weight_held <= tail_weight;
  end

  always_ff @(posedge partial_clk) begin
    partial_low <= low_product[25:8];
    partial_high <= high_product;
  end

  // WEIGHTED EARLY SUMS
  assign weighted = $signed({partial_high, 8'd0}) + $signed({16'd0, partial_low});

  rdo_clock_gate u_weighted_i_gate (
    .clk         (clk),
    .enable      (weight_second),
    .test_enable (test_enable),
    .gated_clk   (weighted_i_clk)
  );

  rdo_clock_gate u_weighted_q_gate (
    .clk         (clk),
    .enable      (weight_third),
    .test_enable (test_enable),
    .gated_clk   (weighted_q_clk)
  );

  always_ff @(posedge weighted_i_clk) begin
    weighted_i <= weighted;
  end

  always_ff @(posedge weighted_q_clk) begin
    weighted_q <= weighted;
  end

  // CORRECTED INTEGRAL
  rdo_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_enable),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_i <= 35'($signed(late_i)) + 35'(weighted_i);
    y_q <= 35'($signed(late_q)) + 35'(weighted_q);
  end

  // NORMALIZATION
  rdo_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  assign x_load = y_valid;

  always_ff @(posedge x_clk) begin
    x_i <= saturate(y_i, sum_shift);
    x_q <= saturate(y_q, sum_shift);
  end

endmodule
