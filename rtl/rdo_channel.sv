// Channel partition with one lane and its two readout tones.
module rdo_channel
  import rdo_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [11:0] lane_data,
  input  logic        lane_frame,
  input  logic [1:0]  channel_id,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_space,
  input  logic        cfg_tone,
  input  logic [7:0]  cfg_addr,
  input  logic        cfg_clear,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        shot_valid,
  output logic [1:0]  shot_ready,
  input  logic        shot_tone,
  input  logic [4:0]  shot_context,
  input  logic [12:0] shot_window,
  input  logic [12:0] shot_early,
  input  logic [15:0] shot_repeat,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        timebase_load,
  input  logic [31:0] timebase_value,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CLOCKS AND RESETS
  logic lane_clock;
  logic core_rst_n;
  logic lane_side_rst_n;

  rdo_clock_mux u_lane_clock_mux (
    .functional_clk (lane_clk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (lane_clock)
  );

  rdo_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // The raw core reset also holds the lane side, so both sides of the FIFO
  // restart empty after either reset.
  rdo_reset_sync u_lane_reset_sync (
    .clk         (lane_clock),
    .reset_in_n  (lane_rst_n && rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (lane_side_rst_n)
  );

  // LANE CAPTURE AND FIFO
  logic [SAMPLE_BITS-1:0] captured_sample;
  logic                   captured_frame;
  logic                   table_hold;
  logic                   fifo_hold;
  logic                   fifo_half_full;
  logic                   lane_in_reset;
  logic                   pop;
  logic                   pop_possible;
  logic [SAMPLE_BITS:0]   fifo_data;

  rdo_lane_capture u_lane_capture (
    .clk        (lane_clock),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .sample     (captured_sample),
    .frame      (captured_frame)
  );

  rdo_lane_fifo u_lane_fifo (
    .lane_clk      (lane_clock),
    .lane_rst_n    (lane_side_rst_n),
    .write_data    ({captured_frame, captured_sample}),
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .hold          (fifo_hold),
    .lane_in_reset (lane_in_reset),
    .pop           (pop),
    .pop_possible  (pop_possible),
    .half_full     (fifo_half_full),
    .read_data     (fifo_data)
  );

  // SAMPLE PIPELINE
  logic [SAMPLE_BITS-1:0] sample_stage1;
  logic [SAMPLE_BITS-1:0] sample_stage2;

  always_ff @(posedge clk_core) begin
    sample_stage1 <= fifo_data[SAMPLE_BITS-1:0];
    sample_stage2 <= sample_stage1;
  end

  // PORT REGISTERS
  logic [1:0] channel_id_q;

  always_ff @(posedge clk_core) begin
    channel_id_q <= channel_id;
  end

  // TONE REGISTERS AND CONFIGURATION
  logic [TONES-1:0][31:0] phase_increment;
  logic [TONES-1:0][9:0]  tail_weight;
  logic [TONES-1:0][7:0]  alpha;
  logic [TONES-1:0][4:0]  sum_shift;
  logic [TONES-1:0][4:0]  proj_shift;
  logic                   table_valid;
  logic                   table_ready;
  logic                   table_tone;
  logic [7:0]             table_address;
  logic [31:0]            table_data;
  logic                   centroid_valid;
  logic                   centroid_ready;
  logic                   centroid_write;
  logic                   centroid_tone;
  logic [4:0]             centroid_context;
  logic [63:0]            centroid_wdata;
  logic                   centroid_rvalid;
  logic [63:0]            centroid_rdata;
  logic                   hist_valid;
  logic                   hist_ready;
  logic                   hist_write;
  logic                   hist_tone;
  logic [6:0]             hist_bin;
  logic                   hist_clear;
  logic                   hist_rvalid;
  logic [31:0]            hist_rdata;

  rdo_channel_config u_config (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_space        (cfg_space),
    .cfg_tone         (cfg_tone),
    .cfg_addr         (cfg_addr),
    .cfg_clear        (cfg_clear),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .phase_increment  (phase_increment),
    .tail_weight      (tail_weight),
    .alpha            (alpha),
    .sum_shift        (sum_shift),
    .proj_shift       (proj_shift),
    .table_valid      (table_valid),
    .table_ready      (table_ready),
    .table_tone       (table_tone),
    .table_address    (table_address),
    .table_data       (table_data),
    .centroid_valid   (centroid_valid),
    .centroid_ready   (centroid_ready),
    .centroid_write   (centroid_write),
    .centroid_tone    (centroid_tone),
    .centroid_context (centroid_context),
    .centroid_wdata   (centroid_wdata),
    .centroid_rvalid  (centroid_rvalid),
    .centroid_rdata   (centroid_rdata),
    .hist_valid       (hist_valid),
    .hist_ready       (hist_ready),
    .hist_write       (hist_write),
    .hist_tone        (hist_tone),
    .hist_bin         (hist_bin),
    .hist_clear       (hist_clear),
    .hist_rvalid      (hist_rvalid),
    .hist_rdata       (hist_rdata)
  );

  // TABLE WRITE BUFFER
  // A full buffer holds the FIFO for one cycle, which frees every table for
  // the head write. It does not hold a FIFO that is half full, so a burst of
  // table writes waits for free table cycles instead of losing samples.
  logic             buffer_head_valid;
  logic             buffer_head_tone;
  logic [7:0]       buffer_head_address;
  logic [31:0]      buffer_head_data;
  logic [TONES-1:0] table_write_apply;
  logic [TONES-1:0] table_pending;

  rdo_table_buffer u_table_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .write_valid   (table_valid),
    .write_ready   (table_ready),
    .write_tone    (table_tone),
    .write_address (table_address),
    .write_data    (table_data),
    .head_valid    (buffer_head_valid),
    .head_tone     (buffer_head_tone),
    .head_address  (buffer_head_address),
    .head_data     (buffer_head_data),
    .head_taken    (|table_write_apply),
    .full          (table_hold),
    .pending       (table_pending)
  );

  // TIMEBASE
  logic [31:0] timebase;
  logic [31:0] window_time;

  rdo_timebase_copy u_timebase (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .load     (timebase_load),
    .value    (timebase_value),
    .timebase (timebase)
  );

  // A window ends at the integrator five cycles after its last sample left
  // the FIFO.
  assign window_time = timebase - 32'd5;

  // TONES
  logic [TONES-1:0]       abort_start;
  logic [TONES-1:0]       abort_valid;
  logic [TONES-1:0]       abort_slot;
  logic [TONES-1:0][ABORT_BANKS-1:0] abort_banked;
  logic                   record_allowed;
  logic [1:0]             record_bank;
  logic [1:0]             take_bank;
  logic [TONES-1:0]       shot_settled;
  logic [TONES-1:0][4:0]  abort_context;
  logic [TONES-1:0][15:0] abort_count;
  logic [TONES-1:0]       abort_taken;
  logic [TONES-1:0]       window_end;
  logic [TONES-1:0]       window_start;
  logic [TONES-1:0][4:0]  window_context;
  logic [TONES-1:0]       early_valid;
  logic [TONES-1:0][31:0] early_i;
  logic [TONES-1:0][31:0] early_q;
  logic [TONES-1:0]       window_valid;
  logic [TONES-1:0][31:0] late_i;
  logic [TONES-1:0][31:0] late_q;
  logic [TONES-1:0]       window_table_flag;
  logic [TONES-1:0][31:0] window_timestamp;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    logic        read_needed;
    logic        phase_clear;
    logic        sample_taken;
    logic        sample_first;
    logic        sample_early;
    logic        sample_part_end;
    logic        sample_flag;
    logic [1:0]  quadrant;
    logic [31:0] table_word;
    logic [19:0] i_value;
    logic [19:0] q_value;

    rdo_shot_control u_shot_control (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .shot_load       (shot_valid && shot_ready[tone] && shot_tone == 1'(tone)),
      .shot_context    (shot_context),
      .shot_window     (shot_window),
      .shot_early      (shot_early),
      .shot_repeat     (shot_repeat),
      .hold_shots      (|abort_slot),
      .shot_ready      (shot_ready[tone]),
      .shot_settled    (shot_settled[tone]),
      .lane_in_reset   (lane_in_reset),
      .pop             (pop),
      .frame           (fifo_data[SAMPLE_BITS]),
      .pop_possible    (pop_possible),
      .table_pending   (table_pending[tone]),
      .read_needed     (read_needed),
      .phase_clear     (phase_clear),
      .sample_taken    (sample_taken),
      .sample_first    (sample_first),
      .sample_early    (sample_early),
      .sample_part_end (sample_part_end),
      .sample_flag     (sample_flag),
      .window_end      (window_end[tone]),
      .window_context  (window_context[tone]),
      .record_allowed  (record_allowed),
      .record_bank     (record_bank),
      .take_bank       (take_bank),
      .abort_start     (abort_start[tone]),
      .abort_valid     (abort_valid[tone]),
      .abort_slot      (abort_slot[tone]),
      .abort_banked    (abort_banked[tone]),
      .abort_context   (abort_context[tone]),
      .abort_count     (abort_count[tone]),
      .abort_taken     (abort_taken[tone])
    );

    rdo_nco u_nco (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .phase_increment (phase_increment[tone]),
      .sample_taken    (sample_taken),
      .phase_clear     (phase_clear),
      .read_needed     (read_needed),
      .write_valid     (buffer_head_valid && buffer_head_tone == 1'(tone)),
      .write_address   (buffer_head_address),
      .write_data      (buffer_head_data),
      .write_apply     (table_write_apply[tone]),
      .quadrant        (quadrant),
      .table_word      (table_word)
    );

    rdo_mixer u_mixer (
      .clk        (clk_core),
      .sample     (sample_stage2),
      .quadrant   (quadrant),
      .table_word (table_word),
      .i_value    (i_value),
      .q_value    (q_value)
    );

    rdo_integrator u_integrator (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .test_enable       (scan_en),
      .sample_taken      (sample_taken),
      .sample_first      (sample_first),
      .sample_early      (sample_early),
      .sample_part_end   (sample_part_end),
      .sample_flag       (sample_flag),
      .i_value           (i_value),
      .q_value           (q_value),
      .window_start      (window_start[tone]),
      .early_valid       (early_valid[tone]),
      .early_i           (early_i[tone]),
      .early_q           (early_q[tone]),
      .window_valid      (window_valid[tone]),
      .late_i            (late_i[tone]),
      .late_q            (late_q[tone]),
      .window_table_flag (window_table_flag[tone])
    );

    assign window_timestamp[tone] = window_time;
  end

  if (TONES < 2) begin : g_one_tone
    assign shot_ready[1] = 1'b0;
  end

  // FIFO HOLD
  // After a lane reset the FIFO is not read until every tone has its queued
  // shot armed or has shown that none is queued, so that a queued shot waits
  // for the first frame bit. A buffered table write also holds the FIFO. Both
  // give way once the FIFO is half full, so no sample is lost.
  logic resume_pending;
  logic resume_hold;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resume_pending <= 1'b1;
    end else if (lane_in_reset) begin
      resume_pending <= 1'b1;
    end else if (&shot_settled) begin
      resume_pending <= 1'b0;
    end
  end

  assign resume_hold = resume_pending && !(&shot_settled);
  assign fifo_hold = (table_hold || resume_hold) && !fifo_half_full;

  // DECISION AND HISTOGRAM
  logic        decision_valid;
  logic        decision_tone;
  logic [4:0]  decision_context;
  logic        decision_triplet;
  logic        decision_table_flag;
  logic        decision_skipped;
  logic [15:0] decision_projection;
  logic [31:0] decision_timestamp;

  rdo_decision u_decision (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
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
    .centroid_ready      (centroid_ready),
    .centroid_write      (centroid_write),
    .centroid_tone       (centroid_tone),
    .centroid_context    (centroid_context),
    .centroid_wdata      (centroid_wdata),
    .centroid_rvalid     (centroid_rvalid),
    .centroid_rdata      (centroid_rdata),
    .decision_valid      (decision_valid),
    .decision_tone       (decision_tone),
    .decision_context    (decision_context),
    .decision_triplet    (decision_triplet),
    .decision_table_flag (decision_table_flag),
    .decision_skipped    (decision_skipped),
    .decision_projection (decision_projection),
    .decision_timestamp  (decision_timestamp)
  );

  rdo_histogram u_histogram (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .decision_valid      (decision_valid),
    .decision_tone       (decision_tone),
    .decision_projection (decision_projection),
    .hist_valid          (hist_valid),
    .hist_ready          (hist_ready),
    .hist_write          (hist_write),
    .hist_tone           (hist_tone),
    .hist_bin            (hist_bin),
    .hist_clear          (hist_clear),
    .hist_rvalid         (hist_rvalid),
    .hist_rdata          (hist_rdata)
  );

  // RESULTS
  rdo_channel_result u_result (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .channel_id          (channel_id_q),
    .timebase            (timebase),
    .decision_valid      (decision_valid),
    .decision_tone       (decision_tone),
    .decision_context    (decision_context),
    .decision_triplet    (decision_triplet),
    .decision_table_flag (decision_table_flag),
    .decision_skipped    (decision_skipped),
    .decision_projection (decision_projection),
    .decision_timestamp  (decision_timestamp),
    .window_end          (window_end),
    .abort_start         (abort_start),
    .abort_valid         (abort_valid),
    .abort_slot          (abort_slot),
    .abort_banked        (abort_banked),
    .abort_context       (abort_context),
    .abort_count         (abort_count),
    .abort_taken         (abort_taken),
    .record_allowed      (record_allowed),
    .record_bank         (record_bank),
    .take_bank           (take_bank),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data)
  );

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
