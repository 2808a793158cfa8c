module boundary_order_harness
  import rdo_pkg::*;
#(
  parameter bit CHECK_TIMING = 1,
  parameter bit CHECK_OPERANDS = 0,
  parameter int QUIET_CYCLES = 5,         // before x_load, with no write into the window's copy
  parameter int FETCH_CYCLES = 10         // from a window's start to its copy being loaded
)
(
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [TONES-1:0]       window_start,
  input  logic [TONES-1:0][4:0]  window_context,
  input  logic [TONES-1:0]       window_valid,
  input  logic [TONES-1:0]       early_valid,
  input  logic [TONES-1:0][31:0] early_i,
  input  logic [TONES-1:0][31:0] early_q,
  input  logic [TONES-1:0][31:0] late_i,
  input  logic [TONES-1:0][31:0] late_q,
  input  logic [TONES-1:0]       window_table_flag,
  input  logic [TONES-1:0][31:0] window_timestamp,
  input  logic [TONES-1:0][9:0]  tail_weight,
  input  logic [TONES-1:0][7:0]  alpha,
  input  logic [TONES-1:0][4:0]  sum_shift,
  input  logic [TONES-1:0][4:0]  proj_shift,
  input  logic                   centroid_valid,
  input  logic                   centroid_write,
  input  logic                   centroid_tone,
  input  logic [4:0]             centroid_context,
  input  logic [63:0]            centroid_wdata
);

  logic clk;
  logic first_step;
  logic reset_settled;

  boundary_order_step u_step (
    .rst_n         (rst_n),
    .clk           (clk),
    .first_step    (first_step),
    .reset_settled (reset_settled)
  );

  // FUNCTIONAL MODE
  always_comb begin
    assume (!test_enable);
  end

  // WINDOWS
  // A window ends at least 16 cycles after it starts, and the next window of
  // the tone starts no earlier than that end. A window may also stop without
  // an end, as at a lane reset, and a new one then starts at least two
  // cycles after it.
  logic [TONES-1:0]      window_open;
  logic [TONES-1:0][3:0] window_age;      // cycles since the start, less one, held at 15

  for (genvar t = 0; t < TONES; t++) begin : g_window
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_open[t] <= 1'b0;
        window_age[t] <= '0;
      end else if (window_start[t]) begin
        window_open[t] <= 1'b1;
        window_age[t] <= '0;
      end else begin
        if (window_valid[t]) begin
          window_open[t] <= 1'b0;
        end
        if (window_age[t] != 4'd15) begin
          window_age[t] <= window_age[t] + 4'd1;
        end
      end
    end

    always_comb begin
      if (!rst_n) begin
        assume (!window_start[t] && !window_valid[t]);
      end
      if (window_valid[t]) begin
        assume (window_open[t] && window_age[t] == 4'd15);
      end
      if (window_start[t] && window_open[t]) begin
        assume (window_age[t] != 4'd0);
      end
    end
  end

  // DESIGN
  rdo_decision_under_test dut (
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

  // WRITES INTO THE COPY
  logic [TONES-1:0][3:0] since_write;     // cycles since a command write replaced the copy, less one, held at 15

  for (genvar t = 0; t < TONES; t++) begin : g_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        since_write[t] <= 4'd15;
      end else if (dut.g_tone[t].hit_copy) begin
        since_write[t] <= '0;
      end else if (since_write[t] != 4'd15) begin
        since_write[t] <= since_write[t] + 4'd1;
      end
    end
  end

  // WORK IN FLIGHT
  logic [TONES-1:0] boundary_due;         // requested or on the pair
  logic [TONES-1:0] copy_due;             // SRAM read wanted or on its way

  for (genvar t = 0; t < TONES; t++) begin : g_due
    assign boundary_due[t] = dut.boundary_request[t] || dut.boundary_grant[t]
                          || (dut.issue_boundary && dut.issue_tone == 1'(t))
                          || (dut.stage_boundary && dut.stage_tone == 1'(t));
    assign copy_due[t] = dut.copy_fetch[t] || dut.fill_stage1[t] || dut.fill_stage2[t] || dut.fill_stage3[t];
  end

  // OPERANDS OF THE PRODUCTS IN THE SUM STAGE
  logic [67:0] multiplied;

  always_ff @(posedge clk) begin
    if (dut.issue_taken) begin
      multiplied <= {dut.u_products.operand_left_i, dut.u_products.operand_right_i,
                     dut.u_products.operand_left_q, dut.u_products.operand_right_q};
    end
  end

  // CHECKS
  // The first three are invariants that make the timing check inductive.
  always_comb begin
    if (rst_n) begin
      for (int t = 0; t < TONES; t++) begin
        if (CHECK_TIMING) begin
          assert (!dut.copy_loaded[t] || dut.boundary_current[t] || boundary_due[t]);
          if (window_open[t]) begin
            assert (dut.copy_loaded[t] || copy_due[t]);
          end
          if (window_open[t] && window_age[t] >= 4'(FETCH_CYCLES)) begin
            assert (!copy_due[t]);
          end
          if (dut.x_load[t] && since_write[t] >= 4'(QUIET_CYCLES)) begin
            assert (dut.boundary_current[t]);
          end
        end
        if (CHECK_OPERANDS && dut.stage_boundary && dut.stage_tone == 1'(t) && !dut.copy_load[t]) begin
          assert (!dut.stage_projection);
          assert (multiplied == {dut.copy_n_i[t], dut.copy_s_i[t], dut.copy_n_q[t], dut.copy_s_q[t]});
        end
      end
    end
  end

endmodule
