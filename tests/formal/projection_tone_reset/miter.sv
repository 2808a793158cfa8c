module projection_tone_reset_miter
  import rdo_pkg::*;
(
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [TONES-1:0][9:0]  tail_weight,
  input  logic [TONES-1:0][7:0]  alpha,
  input  logic [TONES-1:0][4:0]  sum_shift,
  input  logic [TONES-1:0][4:0]  proj_shift,
  input  logic [TONES-1:0]       window_start,
  input  logic [TONES-1:0][4:0]  window_context,
  input  logic [TONES-1:0]       early_valid,
  input  logic [TONES-1:0][31:0] early_i,
  input  logic [TONES-1:0][31:0] early_q,
  input  logic [TONES-1:0]       window_valid,
  input  logic [TONES-1:0][31:0] late_i,
  input  logic [TONES-1:0][31:0] late_q,
  input  logic [TONES-1:0]       window_table_flag,
  input  logic [TONES-1:0][31:0] window_timestamp,
  input  logic                   centroid_valid,
  input  logic                   centroid_write,
  input  logic                   centroid_tone,
  input  logic [4:0]             centroid_context,
  input  logic [63:0]            centroid_wdata
);

  logic clk;
  logic first_step;
  logic reset_settled;

  projection_tone_reset_step u_step (
    .rst_n         (rst_n),
    .clk           (clk),
    .first_step    (first_step),
    .reset_settled (reset_settled)
  );

  // DESIGNS
  logic        gold_centroid_ready;
  logic        gold_rvalid;
  logic [63:0] gold_rdata;
  logic        gold_valid;
  logic        gold_tone;
  logic [4:0]  gold_context;
  logic        gold_triplet;
  logic        gold_table_flag;
  logic        gold_skipped;
  logic [15:0] gold_projection;
  logic [31:0] gold_timestamp;
  logic        gate_centroid_ready;
  logic        gate_rvalid;
  logic [63:0] gate_rdata;
  logic        gate_valid;
  logic        gate_tone;
  logic [4:0]  gate_context;
  logic        gate_triplet;
  logic        gate_table_flag;
  logic        gate_skipped;
  logic [15:0] gate_projection;
  logic [31:0] gate_timestamp;

  rdo_decision gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .tail_weight         (tail_weight),
    .alpha               (alpha),
    .sum_shift           (sum_shift),
    .proj_shift          (proj_shift),
    .window_start        (window_start),
    .window_context      (window_context),
    .early_valid         (early_valid),
    .early_i             (early_i),
    .early_q             (early_q),
    .window_valid        (window_valid),
    .late_i              (late_i),
    .late_q              (late_q),
    .window_table_flag   (window_table_flag),
    .window_timestamp    (window_timestamp),
    .centroid_valid      (centroid_valid),
    .centroid_ready      (gold_centroid_ready),
    .centroid_write      (centroid_write),
    .centroid_tone       (centroid_tone),
    .centroid_context    (centroid_context),
    .centroid_wdata      (centroid_wdata),
    .centroid_rvalid     (gold_rvalid),
    .centroid_rdata      (gold_rdata),
    .decision_valid      (gold_valid),
    .decision_tone       (gold_tone),
    .decision_context    (gold_context),
    .decision_triplet    (gold_triplet),
    .decision_table_flag (gold_table_flag),
    .decision_skipped    (gold_skipped),
    .decision_projection (gold_projection),
    .decision_timestamp  (gold_timestamp)
  );

  rdo_decision_mutant gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .tail_weight         (tail_weight),
    .alpha               (alpha),
    .sum_shift           (sum_shift),
    .proj_shift          (proj_shift),
    .window_start        (window_start),
    .window_context      (window_context),
    .early_valid         (early_valid),
    .early_i             (early_i),
    .early_q             (early_q),
    .window_valid        (window_valid),
    .late_i              (late_i),
    .late_q              (late_q),
    .window_table_flag   (window_table_flag),
    .window_timestamp    (window_timestamp),
    .centroid_valid      (centroid_valid),
    .centroid_ready      (gate_centroid_ready),
    .centroid_write      (centroid_write),
    .centroid_tone       (centroid_tone),
    .centroid_context    (centroid_context),
    .centroid_wdata      (centroid_wdata),
    .centroid_rvalid     (gate_rvalid),
    .centroid_rdata      (gate_rdata),
    .decision_valid      (gate_valid),
    .decision_tone       (gate_tone),
    .decision_context    (gate_context),
    .decision_triplet    (gate_triplet),
    .decision_table_flag (gate_table_flag),
    .decision_skipped    (gate_skipped),
    .decision_projection (gate_projection),
    .decision_timestamp  (gate_timestamp)
  );

  // REGISTERS OF BOTH DESIGNS
  // Every register of the unit except projection_tone, which the mutant keeps
  // through a reset, and those that the script ties to the original: the tail
  // outputs, the four products and the SRAM read data.
  logic             control_same;
  logic             pipeline_same;
  logic [TONES-1:0] tone_same;
  logic             memory_same;

  assign control_same = gold.command_stage == gate.command_stage
                     && gold.operand_select_copy_projection == gate.operand_select_copy_projection
                     && gold.operand_select_copy_update == gate.operand_select_copy_update
                     && gold.operand_select_copy_copy == gate.operand_select_copy_copy
                     && gold.projection_pending == gate.projection_pending
                     && gold.update_request == gate.update_request
                     && gold.boundary_request == gate.boundary_request
                     && gold.projection_grant == gate.projection_grant
                     && gold.update_grant == gate.update_grant
                     && gold.boundary_grant == gate.boundary_grant
                     && gold.grant_taken == gate.grant_taken
                     && gold.grant_tone == gate.grant_tone
                     && gold.boundary_turn == gate.boundary_turn
                     && gold.copy_context == gate.copy_context
                     && gold.copy_loaded == gate.copy_loaded
                     && gold.copy_fetch == gate.copy_fetch
                     && gold.boundary_current == gate.boundary_current
                     && gold.fill_stage1 == gate.fill_stage1
                     && gold.fill_stage2 == gate.fill_stage2
                     && gold.fill_stage3 == gate.fill_stage3
                     && gold.update_active == gate.update_active
                     && gold.update_deciding == gate.update_deciding
                     && gold.update_writing == gate.update_writing
                     && gold.update_skip == gate.update_skip
                     && gold.dither == gate.dither;

  assign pipeline_same = gold.issue_taken == gate.issue_taken
                      && gold.issue_projection == gate.issue_projection
                      && gold.issue_update == gate.issue_update
                      && gold.issue_boundary == gate.issue_boundary
                      && gold.issue_tone == gate.issue_tone
                      && gold.stage_projection == gate.stage_projection
                      && gold.stage_update == gate.stage_update
                      && gold.stage_boundary == gate.stage_boundary
                      && gold.stage_tone == gate.stage_tone
                      && gold.u_products.operand_left_i == gate.u_products.operand_left_i
                      && gold.u_products.operand_right_i == gate.u_products.operand_right_i
                      && gold.u_products.operand_left_q == gate.u_products.operand_left_q
                      && gold.u_products.operand_right_q == gate.u_products.operand_right_q
                      && gold.projection == gate.projection
                      && gold.projection_valid == gate.projection_valid
                      && gold.decision_valid == gate.decision_valid
                      && gold.decision_tone == gate.decision_tone
                      && gold.decision_triplet == gate.decision_triplet
                      && gold.decision_skipped == gate.decision_skipped
                      && gold.decision_projection == gate.decision_projection;

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    assign tone_same[t] = gold.g_tone[t].copy_word_bank == gate.g_tone[t].copy_word_bank
                       && gold.g_tone[t].copy_n_i_bank == gate.g_tone[t].copy_n_i_bank
                       && gold.g_tone[t].copy_n_q_bank == gate.g_tone[t].copy_n_q_bank
                       && gold.g_tone[t].copy_s_i_bank == gate.g_tone[t].copy_s_i_bank
                       && gold.g_tone[t].copy_s_q_bank == gate.g_tone[t].copy_s_q_bank
                       && gold.g_tone[t].boundary_n_i_bank == gate.g_tone[t].boundary_n_i_bank
                       && gold.g_tone[t].boundary_n_q_bank == gate.g_tone[t].boundary_n_q_bank
                       && gold.g_tone[t].boundary_b_bank == gate.g_tone[t].boundary_b_bank
                       && gold.g_tone[t].update_context_bank == gate.g_tone[t].update_context_bank
                       && gold.g_tone[t].update_n_i_bank == gate.g_tone[t].update_n_i_bank
                       && gold.g_tone[t].update_n_q_bank == gate.g_tone[t].update_n_q_bank
                       && gold.g_tone[t].update_b_bank == gate.g_tone[t].update_b_bank
                       && gold.g_tone[t].update_table_flag_bank == gate.g_tone[t].update_table_flag_bank
                       && gold.g_tone[t].update_timestamp_bank == gate.g_tone[t].update_timestamp_bank
                       && gold.g_tone[t].update_word_bank == gate.g_tone[t].update_word_bank
                       && gold.g_tone[t].update_delta_i_bank == gate.g_tone[t].update_delta_i_bank
                       && gold.g_tone[t].update_delta_q_bank == gate.g_tone[t].update_delta_q_bank
                       && gold.g_tone[t].update_triplet_bank == gate.g_tone[t].update_triplet_bank;
  end

  assign memory_same = gold.u_centroid_ram.request_q == gate.u_centroid_ram.request_q
                    && gold.u_centroid_ram.write_q == gate.u_centroid_ram.write_q
                    && gold.u_centroid_ram.address_q == gate.u_centroid_ram.address_q
                    && gold.u_centroid_ram.write_data_q == gate.u_centroid_ram.write_data_q;

  // POWER-UP STATE
  // Registers without reset start from any value, the same in both designs.
  always_comb begin
    if (first_step) begin
      assume (control_same && pipeline_same && (&tone_same) && memory_same);
    end
  end

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_enable);
  end

  // STATE AND OUTPUTS
  // Equal operands and SRAM inputs are what allow the script to tie the
  // products and the read data, so they are checked here in every step.
  always_comb begin
    assert (control_same);
    assert (pipeline_same);
    assert (&tone_same);
    assert (memory_same);
    if (gold.projection_valid) begin
      assert (gold.projection_tone == gate.projection_tone);
    end
    assert (gold_centroid_ready == gate_centroid_ready);
    assert (gold_rvalid == gate_rvalid);
    assert (gold_rdata == gate_rdata);
    assert (gold_valid == gate_valid);
    assert (gold_tone == gate_tone);
    assert (gold_context == gate_context);
    assert (gold_triplet == gate_triplet);
    assert (gold_table_flag == gate_table_flag);
    assert (gold_skipped == gate_skipped);
    assert (gold_projection == gate_projection);
    assert (gold_timestamp == gate_timestamp);
  end

endmodule
