module early_clear_reads (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [9:0]  tail_weight,
  input  logic [4:0]  sum_shift,
  input  logic        early_valid,
  input  logic [31:0] gold_early_i,
  input  logic [31:0] gold_early_q,
  input  logic [31:0] gate_early_i,
  input  logic [31:0] gate_early_q,
  input  logic        window_valid,
  input  logic [31:0] late_i,
  input  logic [31:0] late_q
);

  logic        clk;
  logic        first_step;
  logic        reset_settled;
  logic        gold_load;
  logic [15:0] gold_x_i;
  logic [15:0] gold_x_q;
  logic        gate_load;
  logic [15:0] gate_x_i;
  logic [15:0] gate_x_q;

  early_clear_step u_step (
    .rst_n         (rst_n),
    .clk           (clk),
    .first_step    (first_step),
    .reset_settled (reset_settled)
  );

  rdo_decision_tail gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .tail_weight  (tail_weight),
    .sum_shift    (sum_shift),
    .early_valid  (early_valid),
    .early_i      (gold_early_i),
    .early_q      (gold_early_q),
    .window_valid (window_valid),
    .late_i       (late_i),
    .late_q       (late_q),
    .x_load       (gold_load),
    .x_i          (gold_x_i),
    .x_q          (gold_x_q)
  );

  rdo_decision_tail gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .tail_weight  (tail_weight),
    .sum_shift    (sum_shift),
    .early_valid  (early_valid),
    .early_i      (gate_early_i),
    .early_q      (gate_early_q),
    .window_valid (window_valid),
    .late_i       (late_i),
    .late_q       (late_q),
    .x_load       (gate_load),
    .x_i          (gate_x_i),
    .x_q          (gate_x_q)
  );

  // POWER-UP STATE
  always_comb begin
    if (first_step) begin
      assume (gold.early_q_held == gate.early_q_held);
      assume (gold.partial_low == gate.partial_low);
      assume (gold.partial_high == gate.partial_high);
      assume (gold.weighted_i == gate.weighted_i);
      assume (gold.weighted_q == gate.weighted_q);
      assume (gold.y_i == gate.y_i);
      assume (gold.y_q == gate.y_q);
      assume (gold.x_i == gate.x_i);
      assume (gold.x_q == gate.x_q);
    end
  end

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_enable);
  end

  // EARLY SUMS
  // The two tails see the same sums only where the early_clear proof shows
  // them equal, and independent values in every other cycle.
  always_comb begin
    if (early_valid) begin
      assume (gold_early_i == gate_early_i);
      assume (gold_early_q == gate_early_q);
    end
  end

  // OUTPUTS
  // The script gives the second tail the first one's multiplier products,
  // which the operand check makes sound.
  always_comb begin
    assert (gold.operand == gate.operand);
    assert (gold_load == gate_load);
    assert (gold_x_i == gate_x_i);
    assert (gold_x_q == gate_x_q);
  end

endmodule
