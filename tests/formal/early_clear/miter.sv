module early_clear_miter (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        shot_load,
  input  logic [4:0]  shot_context,
  input  logic [12:0] shot_window,
  input  logic [12:0] shot_early,
  input  logic [15:0] shot_repeat,
  input  logic        hold_shots,
  input  logic        lane_in_reset,
  input  logic        pop,
  input  logic        frame,
  input  logic        pop_possible,
  input  logic        table_pending,
  input  logic        abort_taken,
  input  logic [19:0] i_value,
  input  logic [19:0] q_value
);

  logic clk;
  logic first_step;
  logic reset_settled;

  early_clear_step u_step (
    .rst_n         (rst_n),
    .clk           (clk),
    .first_step    (first_step),
    .reset_settled (reset_settled)
  );

  // SHOT CONTROL
  // One shot control drives both integrators, as in the channel. Its inputs
  // and the mixer outputs are free in every cycle, which covers every
  // sequence that the FIFO, the shot port and the result unit can give.
  logic shot_ready;
  logic sample_taken;
  logic sample_first;
  logic sample_early;
  logic sample_part_end;
  logic sample_flag;

  rdo_shot_control u_shot_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .shot_load       (shot_load),
    .shot_context    (shot_context),
    .shot_window     (shot_window),
    .shot_early      (shot_early),
    .shot_repeat     (shot_repeat),
    .hold_shots      (hold_shots),
    .shot_ready      (shot_ready),
    .lane_in_reset   (lane_in_reset),
    .pop             (pop),
    .frame           (frame),
    .pop_possible    (pop_possible),
    .table_pending   (table_pending),
    .read_needed     (),
    .phase_clear     (),
    .sample_taken    (sample_taken),
    .sample_first    (sample_first),
    .sample_early    (sample_early),
    .sample_part_end (sample_part_end),
    .sample_flag     (sample_flag),
    .window_end      (),
    .window_context  (),
    .abort_start     (),
    .abort_valid     (),
    .abort_context   (),
    .abort_count     (),
    .abort_taken     (abort_taken)
  );

  // INTEGRATORS
  logic        gold_start;
  logic        gold_early_valid;
  logic [31:0] gold_early_i;
  logic [31:0] gold_early_q;
  logic        gold_window_valid;
  logic [31:0] gold_late_i;
  logic [31:0] gold_late_q;
  logic        gold_flag;
  logic        gate_start;
  logic        gate_early_valid;
  logic [31:0] gate_early_i;
  logic [31:0] gate_early_q;
  logic        gate_window_valid;
  logic [31:0] gate_late_i;
  logic [31:0] gate_late_q;
  logic        gate_flag;

  rdo_integrator gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .sample_taken      (sample_taken),
    .sample_first      (sample_first),
    .sample_early      (sample_early),
    .sample_part_end   (sample_part_end),
    .sample_flag       (sample_flag),
    .i_value           (i_value),
    .q_value           (q_value),
    .window_start      (gold_start),
    .early_valid       (gold_early_valid),
    .early_i           (gold_early_i),
    .early_q           (gold_early_q),
    .window_valid      (gold_window_valid),
    .late_i            (gold_late_i),
    .late_q            (gold_late_q),
    .window_table_flag (gold_flag)
  );

  rdo_integrator_mutant gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .sample_taken      (sample_taken),
    .sample_first      (sample_first),
    .sample_early      (sample_early),
    .sample_part_end   (sample_part_end),
    .sample_flag       (sample_flag),
    .i_value           (i_value),
    .q_value           (q_value),
    .window_start      (gate_start),
    .early_valid       (gate_early_valid),
    .early_i           (gate_early_i),
    .early_q           (gate_early_q),
    .window_valid      (gate_window_valid),
    .late_i            (gate_late_i),
    .late_q            (gate_late_q),
    .window_table_flag (gate_flag)
  );

  // POWER-UP STATE
  // Registers without reset start from any value, the same in both designs.
  always_comb begin
    if (first_step) begin
      assume (gold.first_stage == gate.first_stage);
      assume (gold.early_stage == gate.early_stage);
      assume (gold.part_end_stage == gate.part_end_stage);
      assume (gold.flag_stage == gate.flag_stage);
      assume (gold.early_i == gate.early_i);
      assume (gold.early_q == gate.early_q);
      assume (gold.late_i == gate.late_i);
      assume (gold.late_q == gate.late_q);
      assume (gold.window_table_flag == gate.window_table_flag);
    end
  end

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_enable);
  end

  // OUTPUTS TO THE DECISION
  // The early sums may differ between windows, but never while early_valid
  // is high, which is the only cycle in which the tails read them.
  always_comb begin
    assert (gold_start == gate_start);
    assert (gold_early_valid == gate_early_valid);
    assert (gold_window_valid == gate_window_valid);
    assert (gold_late_i == gate_late_i);
    assert (gold_late_q == gate_late_q);
    assert (gold_flag == gate_flag);
    if (gold_early_valid) begin
      assert (gold_early_i == gate_early_i);
      assert (gold_early_q == gate_early_q);
    end
  end

endmodule
