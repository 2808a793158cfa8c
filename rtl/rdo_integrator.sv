// Early and late sub-sums of one tone, with the window signals for the decision.
module rdo_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // sample position, in the cycle the sample leaves the FIFO
  input  logic        sample_taken,
  input  logic        sample_first,
  input  logic        sample_early,
  input  logic        sample_part_end,
  input  logic        sample_flag,
  // mixer output, four cycles later
  input  logic [19:0] i_value,
  input  logic [19:0] q_value,
  // windows
  output logic        window_start,
  output logic        early_valid,
  output logic [31:0] early_i,
  output logic [31:0] early_q,
  output logic        window_valid,
  output logic [31:0] late_i,
  output logic [31:0] late_q,
  output logic        window_table_flag
);

  // POSITION PIPELINE
  logic [4:1] valid_stage;
  logic [4:1] first_stage;
  logic [4:1] early_stage;
  logic [4:1] part_end_stage;
  logic [4:1] flag_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:1], sample_taken};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[3:1], sample_first};
    early_stage <= {early_stage[3:1], sample_early};
    part_end_stage <= {part_end_stage[3:1], sample_part_end};
    flag_stage <= {flag_stage[3:1], sample_flag};
  end

  // WINDOW EVENTS
  assign window_start = valid_stage[4] && first_stage[4];

  // early_valid selects the tail multiplier's operand, so it is decoded a
  // cycle early from stage 3 and leaves a register. It is high when the
  // early part ends, or at the window start when there is no early part,
  // since the early sums are then final and zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      early_valid <= (valid_stage[4] && early_stage[4] && part_end_stage[4])
                  || (valid_stage[3] && first_stage[3] && !early_stage[3]);
      window_valid <= valid_stage[4] && !early_stage[4] && part_end_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    window_table_flag <= flag_stage[4];
  end

  // SUB-SUMS
  logic signed [31:0] i_wide;
  logic signed [31:0] q_wide;
  logic               early_clear;
  logic               early_add;
  logic               late_load;
  logic               early_clock;
  logic               late_clock;

  assign i_wide = $signed(i_value);
  assign q_wide = $signed(q_value);

  // The early sums are cleared one cycle ahead of a window's first sample, so
  // that they already read zero at a start without an early part.
  assign early_clear = valid_stage[3] && first_stage[3];
  assign early_add = valid_stage[4] && early_stage[4];
  assign late_load = valid_stage[4] && (first_stage[4] || !early_stage[4]);

  rdo_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_clear || early_add),
    .test_enable (test_enable),
    .gated_clk   (early_clock)
  );

  always_ff @(posedge early_clock) begin
    if (early_clear) begin
      early_i <= '0;
      early_q <= '0;
    end else begin
      early_i <= early_i + i_wide;
      early_q <= early_q + q_wide;
    end
  end

  rdo_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (test_enable),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock) begin
    late_i <= (first_stage[4] ? '0 : late_i) + (early_stage[4] ? '0 : i_wide);
    late_q <= (first_stage[4] ? '0 : late_q) + (early_stage[4] ? '0 : q_wide);
  end

endmodule
