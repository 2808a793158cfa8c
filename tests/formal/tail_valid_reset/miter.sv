module tail_valid_reset_miter (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [9:0]  tail_weight,
  input  logic [4:0]  sum_shift,
  input  logic        early_valid,
  input  logic [31:0] early_i,
  input  logic [31:0] early_q,
  input  logic        window_valid,
  input  logic [31:0] late_i,
  input  logic [31:0] late_q
);

  logic        clk;
  logic        first_step;
  logic        reset_settled;
  logic        gold_load;
  logic [15:0] gold_i;
  logic [15:0] gold_q;
  logic        gate_load;
  logic [15:0] gate_i;
  logic [15:0] gate_q;
  logic        loaded;                 // x_load has been seen since the last reset

  tail_valid_reset_step u_step (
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
    .early_i      (early_i),
    .early_q      (early_q),
    .window_valid (window_valid),
    .late_i       (late_i),
    .late_q       (late_q),
    .x_load       (gold_load),
    .x_i          (gold_i),
    .x_q          (gold_q)
  );

  rdo_decision_tail_mutant gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .tail_weight  (tail_weight),
    .sum_shift    (sum_shift),
    .early_valid  (early_valid),
    .early_i      (early_i),
    .early_q      (early_q),
    .window_valid (window_valid),
    .late_i       (late_i),
    .late_q       (late_q),
    .x_load       (gate_load),
    .x_i          (gate_i),
    .x_q          (gate_q)
  );

  // POWER-UP STATE
  // x_i and x_q have no reset and start from any value, the same in both
  // designs. The mutant's y_valid starts free. y_i and y_q are shared by the
  // proof script.
  always_comb begin
    if (first_step) begin
      assume (gold.x_i == gate.x_i);
      assume (gold.x_q == gate.x_q);
    end
  end

  // WINDOW FROM THE INTEGRATOR
  // window_valid leaves a register that the same core reset clears at once.
  always_comb begin
    if (!rst_n) begin
      assume (!window_valid);
    end
  end

  // LOADED SINCE THE RESET
  // The decision reads x_i and x_q only between an x_load and the next reset,
  // which the decision_reads proof shows, so they are compared only there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (gold_load) begin
      loaded <= 1'b1;
    end
  end

  // OUTPUTS
  // Up to the first edge inside a reset the mutant can still show the x_load
  // of a window that was ending. Every register that takes x_load is held in
  // the same reset then.
  always_comb begin
    if (rst_n || reset_settled) begin
      assert (gold_load == gate_load);
    end
    if (loaded) begin
      assert (gold_i == gate_i);
      assert (gold_q == gate_q);
    end
  end

endmodule
