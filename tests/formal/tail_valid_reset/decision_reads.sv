module tail_valid_reset_reads
  import rdo_pkg::*;
(
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [TONES-1:0][9:0]      tail_weight,
  input  logic [TONES-1:0][7:0]      alpha,
  input  logic [TONES-1:0][4:0]      sum_shift,
  input  logic [TONES-1:0][4:0]      proj_shift,
  input  logic [TONES-1:0]           window_start,
  input  logic [TONES-1:0][4:0]      window_context,
  input  logic [TONES-1:0]           early_valid,
  input  logic [TONES-1:0][31:0]     early_i,
  input  logic [TONES-1:0][31:0]     early_q,
  input  logic [TONES-1:0]           window_valid,
  input  logic [TONES-1:0][31:0]     late_i,
  input  logic [TONES-1:0][31:0]     late_q,
  input  logic [TONES-1:0]           window_table_flag,
  input  logic [TONES-1:0][31:0]     window_timestamp,
  input  logic                       centroid_valid,
  input  logic                       centroid_write,
  input  logic                       centroid_tone,
  input  logic [4:0]                 centroid_context,
  input  logic [63:0]                centroid_wdata
);

  logic             clk;
  logic             first_step;
  logic             reset_settled;
  logic [TONES-1:0] loaded;           // x_load of the tone has been seen since the last reset

  tail_valid_reset_step u_step (
    .rst_n         (rst_n),
    .clk           (clk),
    .first_step    (first_step),
    .reset_settled (reset_settled)
  );

  rdo_decision dut (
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
    .centroid_ready      (),
    .centroid_write      (centroid_write),
    .centroid_tone       (centroid_tone),
    .centroid_context    (centroid_context),
    .centroid_wdata      (centroid_wdata),
    .centroid_rvalid     (),
    .centroid_rdata      (),
    .decision_valid      (),
    .decision_tone       (),
    .decision_context    (),
    .decision_triplet    (),
    .decision_table_flag (),
    .decision_skipped    (),
    .decision_projection (),
    .decision_timestamp  ()
  );

  // FUNCTIONAL MODE
  // scan_en clocks every gated register in each cycle, so the reads below
  // hold only in functional operation.
  always_comb begin
    assume (!test_enable);
  end

  // READS OF x_i AND x_q
  // The projection operands and the update difference are the only readers.
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded[t] <= 1'b0;
      end else if (dut.x_load[t]) begin
        loaded[t] <= 1'b1;
      end
    end

    always_comb begin
      if (dut.operand_select_copy_projection[1][t] || dut.operand_select_copy_projection[3][t]) begin
        assert (loaded[t]);
      end
      if (dut.decide[t]) begin
        assert (loaded[t]);
      end
    end
  end

endmodule
