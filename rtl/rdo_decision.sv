// Projection, decision and k-means centroid update of both tones.
module rdo_decision
  import rdo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  // tone registers (static while windows run)
  input  logic [TONES-1:0][9:0]      tail_weight,
  input  logic [TONES-1:0][7:0]      alpha,
  input  logic [TONES-1:0][4:0]      sum_shift,
  input  logic [TONES-1:0][4:0]      proj_shift,
  // windows from the integrators
  input  logic [TONES-1:0]           window_start,        // pulse: a window of tone t begins
  input  logic [TONES-1:0][4:0]      window_context,      // with window_start
  input  logic [TONES-1:0]           early_valid,         // pulse: early sub-sums of the current window are final
  input  logic [TONES-1:0][31:0]     early_i,
  input  logic [TONES-1:0][31:0]     early_q,
  input  logic [TONES-1:0]           window_valid,        // pulse: late sub-sums final, window ended
  input  logic [TONES-1:0][31:0]     late_i,
  input  logic [TONES-1:0][31:0]     late_q,
  input  logic [TONES-1:0]           window_table_flag,   // with window_valid
  input  logic [TONES-1:0][31:0]     window_timestamp,    // with window_valid
  // centroid requests from the configuration unit
  input  logic                       centroid_valid,
  output logic                       centroid_ready,
  input  logic                       centroid_write,
  input  logic                       centroid_tone,
  input  logic [4:0]                 centroid_context,
  input  logic [63:0]                centroid_wdata,      // {S_I, S_Q, T_I, T_Q}
  output logic                       centroid_rvalid,     // one pulse per read, in request order
  output logic [63:0]                centroid_rdata,
  // decisions
  output logic                       decision_valid,
  output logic                       decision_tone,
  output logic [4:0]                 decision_context,
  output logic                       decision_triplet,
  output logic                       decision_table_flag,
  output logic                       decision_skipped,
  output logic [15:0]                decision_projection, // Pr
  output logic [31:0]                decision_timestamp
);

  // TAIL WEIGHTING AND NORMALIZATION
  logic [TONES-1:0]       x_load;
  logic [TONES-1:0][15:0] x_i;
  logic [TONES-1:0][15:0] x_q;

  for (genvar t = 0; t < TONES; t++) begin : g_tail
    rdo_decision_tail u_tail (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .tail_weight  (tail_weight[t]),
      .sum_shift    (sum_shift[t]),
      .early_valid  (early_valid[t]),
      .early_i      (early_i[t]),
      .early_q      (early_q[t]),
      .window_valid (window_valid[t]),
      .late_i       (late_i[t]),
      .late_q       (late_q[t]),
      .x_load       (x_load[t]),
      .x_i          (x_i[t]),
      .x_q          (x_q[t])
    );
  end

  // STATE OF EACH TONE
  // copy_*: the centroids of the tone's latest window context, kept equal to the SRAM word
  logic [TONES-1:0][4:0]  copy_context;
  logic [TONES-1:0]       copy_loaded;
  logic [TONES-1:0]       copy_fetch;          // SRAM read wanted
  logic [TONES-1:0][16:0] copy_n_i;            // T - S of the copy
  logic [TONES-1:0][16:0] copy_n_q;
  logic [TONES-1:0][16:0] copy_s_i;            // S + T of the copy
  logic [TONES-1:0][16:0] copy_s_q;
  logic [TONES-1:0]       copy_load;
  logic [TONES-1:0]       boundary_request;
  logic [TONES-1:0]       boundary_current;    // boundary_* belongs to the copy as it is now

  // update_*: the window that is being decided and updated
  logic [TONES-1:0]       update_active;
  logic [TONES-1:0]       update_deciding;
  logic [TONES-1:0]       update_request;
  logic [TONES-1:0]       update_writing;
  logic [TONES-1:0]       update_skip;
  logic [TONES-1:0]       update_triplet;
  logic [TONES-1:0][4:0]  update_context;
  logic [TONES-1:0][63:0] update_word;
  logic [TONES-1:0][16:0] update_n_i;
  logic [TONES-1:0][16:0] update_n_q;
  logic [TONES-1:0][33:0] update_b;
  logic [TONES-1:0][16:0] update_delta_i;      // x - C of the assigned centroid
  logic [TONES-1:0][16:0] update_delta_q;
  logic [TONES-1:0]       update_table_flag;
  logic [TONES-1:0][31:0] update_timestamp;
  logic [TONES-1:0][7:0]  dither;

  logic [TONES-1:0]       fill_stage1;
  logic [TONES-1:0]       fill_stage2;
  logic [TONES-1:0]       fill_stage3;

  // COMMANDS
  logic       update_wait;
  logic       write_update;
  logic       write_tone;
  logic       fetch_any;
  logic       fetch_tone;
  logic       command_accept;
  logic       command_write;
  logic       command_read;
  logic [2:0] command_stage;

  always_comb begin
    write_update = 1'b0;
    write_tone = 1'b0;
    fetch_any = 1'b0;
    fetch_tone = 1'b0;
    for (int t = TONES - 1; t >= 0; t--) begin
      if (update_writing[t]) begin
        write_update = 1'b1;
        write_tone = 1'(t);
      end
      if (copy_fetch[t]) begin
        fetch_any = 1'b1;
        fetch_tone = 1'(t);
      end
    end
  end

  assign update_wait = update_active[centroid_tone] && !update_deciding[centroid_tone]
                       && update_context[centroid_tone] == centroid_context;
  assign centroid_ready = !write_update && !fetch_any && !(centroid_write && update_wait);
  assign command_accept = centroid_valid && centroid_ready;
  assign command_write = command_accept && centroid_write;
  assign command_read = command_accept && !centroid_write;

  // CENTROID SRAM
  // An update write takes the port first, then a window fetch, then a command.
  logic        ram_request;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  assign ram_request = write_update || fetch_any || command_accept;
  assign ram_write = write_update || command_write;

  always_comb begin
    if (write_update) begin
      ram_address = {write_tone, update_context[write_tone]};
      ram_write_data = update_word[write_tone];
    end else if (fetch_any) begin
      ram_address = {fetch_tone, copy_context[fetch_tone]};
      ram_write_data = centroid_wdata;
    end else begin
      ram_address = {centroid_tone, centroid_context};
      ram_write_data = centroid_wdata;
    end
  end

  rdo_sram_64x64 u_centroid_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (ram_request),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_stage <= '0;
    end else begin
      command_stage <= {command_stage[1:0], command_read};
    end
  end

  assign centroid_rvalid = command_stage[2];
  assign centroid_rdata = ram_read_data;

  // MULTIPLIER ARBITRATION
  // Projections go first so that a decision keeps its latency, then updates,
  // then boundaries, whose tone alternates so that a stream of writes to one
  // tone cannot hold back the other. The grant is worked out from the next
  // state of the requests and registered, so that only a flop-driven select
  // stands in front of the multipliers.
  logic [TONES-1:0]   projection_pending;
  logic [TONES-1:0]   projection_pending_next;
  logic [TONES-1:0]   update_request_next;
  logic [TONES-1:0]   boundary_request_next;
  logic               boundary_turn;
  logic               boundary_turn_next;
  logic [TONES-1:0]   projection_grant_next;
  logic [TONES-1:0]   update_grant_next;
  logic [TONES-1:0]   boundary_grant_next;
  logic               grant_taken_next;
  logic               grant_tone_next;
  logic [TONES-1:0]   projection_grant;
  logic [TONES-1:0]   update_grant;
  logic [TONES-1:0]   boundary_grant;
  logic               grant_taken;
  logic               grant_tone;
  logic               issue_taken;
  logic               issue_projection;
  logic               issue_update;
  logic               issue_boundary;
  logic               issue_tone;
  logic               stage_projection;
  logic               stage_update;
  logic               stage_boundary;
  logic               stage_tone;
  logic signed [16:0] left_i;
  logic signed [16:0] right_i;
  logic signed [16:0] left_q;
  logic signed [16:0] right_q;
  logic signed [34:0] product_offset;
  logic signed [25:0] low_i;
  logic signed [25:0] low_q;
  logic signed [34:0] product_total;

  assign projection_pending_next = x_load | (projection_pending & ~projection_grant);
  assign boundary_turn_next = (|boundary_grant) ? 1'((grant_tone + 1) % TONES) : boundary_turn;

  always_comb begin
    projection_grant_next = '0;
    update_grant_next = '0;
    boundary_grant_next = '0;
    grant_taken_next = 1'b0;
    grant_tone_next = 1'b0;
    for (int t = 0; t < TONES; t++) begin
      if (!grant_taken_next && projection_pending_next[t]) begin
        projection_grant_next[t] = 1'b1;
        grant_taken_next = 1'b1;
        grant_tone_next = 1'(t);
      end
    end
    for (int t = 0; t < TONES; t++) begin
      if (!grant_taken_next && update_request_next[t]) begin
        update_grant_next[t] = 1'b1;
        grant_taken_next = 1'b1;
        grant_tone_next = 1'(t);
      end
    end
    for (int k = 0; k < TONES; k++) begin
      if (!grant_taken_next && boundary_request_next[1'(k) ^ boundary_turn_next]) begin
        boundary_grant_next[1'(k) ^ boundary_turn_next] = 1'b1;
        grant_taken_next = 1'b1;
        grant_tone_next = 1'(k) ^ boundary_turn_next;
      end
    end
  end

  // OPERAND SELECTS
  // Decoded a cycle early from the same terms as the grant, so that the
  // operand multiplexer is a flat AND-OR and grant_tone does not fan out to
  // every operand bit. Exactly one select is set in every cycle.
  logic [TONES-1:0] operand_projection_next;
  logic [TONES-1:0] operand_update_next;
  logic [TONES-1:0] operand_copy_next;

  always_comb begin
    for (int t = 0; t < TONES; t++) begin
      operand_projection_next[t] = (|projection_grant_next) && grant_tone_next == 1'(t);
      operand_update_next[t] = !(|projection_grant_next) && (|update_grant_next) && grant_tone_next == 1'(t);
      operand_copy_next[t] = !(|projection_grant_next) && !(|update_grant_next) && grant_tone_next == 1'(t);
    end
  end

  // One copy of the selects for each operand, so that a register drives 17
  // bits of one operand rather than all 68 across the products. Synthesis
  // keeps the copies apart (operand_select_copy in the synthesis script).
  logic [3:0][TONES-1:0] operand_select_copy_projection;
  logic [3:0][TONES-1:0] operand_select_copy_update;
  logic [3:0][TONES-1:0] operand_select_copy_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_select_copy_projection <= '0;
      operand_select_copy_update <= '0;
      operand_select_copy_copy <= {4{TONES'(1)}};
    end else begin
      operand_select_copy_projection <= {4{operand_projection_next}};
      operand_select_copy_update <= {4{operand_update_next}};
      operand_select_copy_copy <= {4{operand_copy_next}};
    end
  end

  logic [16:0] selected_left_i;
  logic [16:0] selected_right_i;
  logic [16:0] selected_left_q;
  logic [16:0] selected_right_q;

  always_comb begin
    selected_left_i = '0;
    selected_right_i = '0;
    selected_left_q = '0;
    selected_right_q = '0;
    for (int t = 0; t < TONES; t++) begin
      selected_left_i |= ({17{operand_select_copy_projection[0][t]}} & update_n_i[t])
                       | ({17{operand_select_copy_update[0][t]}} & update_delta_i[t])
                       | ({17{operand_select_copy_copy[0][t]}} & copy_n_i[t]);
      selected_right_i |= ({17{operand_select_copy_projection[1][t]}} & {x_i[t], 1'b0})
                        | ({17{operand_select_copy_update[1][t]}} & {9'd0, alpha[t]})
                        | ({17{operand_select_copy_copy[1][t]}} & copy_s_i[t]);
      selected_left_q |= ({17{operand_select_copy_projection[2][t]}} & update_n_q[t])
                       | ({17{operand_select_copy_update[2][t]}} & update_delta_q[t])
                       | ({17{operand_select_copy_copy[2][t]}} & copy_n_q[t]);
      selected_right_q |= ({17{operand_select_copy_projection[3][t]}} & {x_q[t], 1'b0})
                        | ({17{operand_select_copy_update[3][t]}} & {9'd0, alpha[t]})
                        | ({17{operand_select_copy_copy[3][t]}} & copy_s_q[t]);
    end
    left_i = $signed(selected_left_i);
    right_i = $signed(selected_right_i);
    left_q = $signed(selected_left_q);
    right_q = $signed(selected_right_q);
  end

  // ISSUE AND PRODUCT STAGES
  // A granted operation has its operands registered in the issue stage and
  // multiplied in the product stage (issue_*), and its products stand in
  // low_i, low_q and total in the stage after (stage_*). A boundary whose copy
  // changes in the issue or product stage is dropped, since the change has
  // already raised a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_taken <= 1'b0;
      issue_projection <= 1'b0;
      issue_update <= 1'b0;
      issue_boundary <= 1'b0;
      issue_tone <= 1'b0;
      stage_projection <= 1'b0;
      stage_update <= 1'b0;
      stage_boundary <= 1'b0;
      stage_tone <= 1'b0;
      boundary_turn <= 1'b0;
      projection_pending <= '0;
      update_request <= '0;
      boundary_request <= '0;
      projection_grant <= '0;
      update_grant <= '0;
      boundary_grant <= '0;
      grant_taken <= 1'b0;
      grant_tone <= 1'b0;
    end else begin
      issue_taken <= grant_taken;
      issue_projection <= |projection_grant;
      issue_update <= |update_grant;
      issue_boundary <= |(boundary_grant & ~copy_load);
      issue_tone <= grant_tone;
      stage_projection <= issue_projection;
      stage_update <= issue_update;
      stage_boundary <= issue_boundary && !copy_load[issue_tone];
      stage_tone <= issue_tone;
      boundary_turn <= boundary_turn_next;
      projection_pending <= projection_pending_next;
      update_request <= update_request_next;
      boundary_request <= boundary_request_next;
      projection_grant <= projection_grant_next;
      update_grant <= update_grant_next;
      boundary_grant <= boundary_grant_next;
      grant_taken <= grant_taken_next;
      grant_tone <= grant_tone_next;
    end
  end

  assign product_offset = stage_projection ? 35'($signed(update_b[stage_tone])) : '0;

  rdo_decision_products u_products (
    .clk         (clk),
    .test_enable (test_enable),
    .issue       (grant_taken),
    .multiply    (issue_taken),
    .left_i      (left_i),
    .right_i     (right_i),
    .left_q      (left_q),
    .right_q     (right_q),
    .offset      (product_offset),
    .low_i       (low_i),
    .low_q       (low_q),
    .total       (product_total)
  );

  // PROJECTION
  logic               projection_valid;
  logic               projection_tone;
  logic signed [34:0] projection;           // P
  logic               projection_clk;

  rdo_clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (stage_projection),
    .test_enable (test_enable),
    .gated_clk   (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    projection <= product_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_valid <= 1'b0;
      projection_tone <= 1'b0;
    end else begin
      projection_valid <= stage_projection;
      projection_tone <= stage_tone;
    end
  end

  // DECISION
  logic               triplet;
  logic signed [34:0] projection_shifted;
  logic [15:0]        projection_reported;
  logic [TONES-1:0]   decide;
  logic [TONES-1:0]   skipped;
  logic [TONES-1:0]   hit_update;
  logic [63:0]        decide_word;
  logic [15:0]        assigned_i;
  logic [15:0]        assigned_q;
  logic               decision_clk;

  assign triplet = !projection[34] && (|projection);
  assign projection_shifted = projection >>> proj_shift[projection_tone];

  always_comb begin
    if (&projection_shifted[34:15] || !(|projection_shifted[34:15])) begin
      projection_reported = projection_shifted[15:0];
    end else begin
      projection_reported = {projection_shifted[34], {15{!projection_shifted[34]}}};
    end
  end

  assign decide_word = update_word[projection_tone];
  assign assigned_i = triplet ? decide_word[31:16] : decide_word[63:48];
  assign assigned_q = triplet ? decide_word[15:0] : decide_word[47:32];

  rdo_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (projection_valid),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_tone <= projection_tone;
    decision_triplet <= triplet;
    decision_skipped <= skipped[projection_tone];
    decision_projection <= projection_reported;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= projection_valid;
    end
  end

  assign decision_context = update_context[decision_tone];
  assign decision_table_flag = update_table_flag[decision_tone];
  assign decision_timestamp = update_timestamp[decision_tone];

  // CENTROID UPDATE
  logic [63:0] compute_word;
  logic        compute_triplet;
  logic [15:0] compute_old_i;
  logic [15:0] compute_old_q;
  logic [23:0] compute_sum_i;
  logic [23:0] compute_sum_q;
  logic [63:0] compute_result;

  assign compute_word = update_word[stage_tone];
  assign compute_triplet = update_triplet[stage_tone];
  assign compute_old_i = compute_triplet ? compute_word[31:16] : compute_word[63:48];
  assign compute_old_q = compute_triplet ? compute_word[15:0] : compute_word[47:32];
  // C' lies between C and x, so the low 24 bits of the sum carry it.
  assign compute_sum_i = {compute_old_i, dither[stage_tone]} + low_i[23:0];
  assign compute_sum_q = {compute_old_q, dither[stage_tone]} + low_q[23:0];

  always_comb begin
    if (compute_triplet) begin
      compute_result = {compute_word[63:32], compute_sum_i[23:8], compute_sum_q[23:8]};
    end else begin
      compute_result = {compute_sum_i[23:8], compute_sum_q[23:8], compute_word[31:0]};
    end
  end

  // PER TONE
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic        command_here;
    logic        hit_copy;
    logic        window_new;
    logic        bypass;
    logic        fetch_issue;
    logic        fetch_cancel;
    logic        boundary_done;
    logic        compute;
    logic [63:0] copy_source;
    logic        copy_clk;
    logic        boundary_clk;
    logic        load_clk;
    logic        settle_clk;
    logic        word_clk;
    logic        delta_clk;
    logic [63:0] copy_word_bank;
    logic [16:0] copy_n_i_bank;
    logic [16:0] copy_n_q_bank;
    logic [16:0] copy_s_i_bank;
    logic [16:0] copy_s_q_bank;
    logic [16:0] boundary_n_i_bank;
    logic [16:0] boundary_n_q_bank;
    logic [33:0] boundary_b_bank;
    logic [4:0]  update_context_bank;
    logic [16:0] update_n_i_bank;
    logic [16:0] update_n_q_bank;
    logic [33:0] update_b_bank;
    logic        update_table_flag_bank;
    logic [31:0] update_timestamp_bank;
    logic [63:0] update_word_bank;
    logic [16:0] update_delta_i_bank;
    logic [16:0] update_delta_q_bank;
    logic        update_triplet_bank;

    assign command_here = centroid_tone == 1'(t);
    assign hit_copy = command_write && command_here && centroid_context == copy_context[t];
    assign hit_update[t] = command_write && command_here && update_active[t] && update_deciding[t]
                        && centroid_context == update_context[t];
    assign window_new = window_start[t] && (window_context[t] != copy_context[t] || !copy_loaded[t]);
    assign bypass = update_writing[t] && update_context[t] == copy_context[t];
    assign copy_load[t] = fill_stage3[t] || bypass || hit_copy;
    assign fetch_issue = copy_fetch[t] && !write_update && fetch_tone == 1'(t);
    assign fetch_cancel = bypass || hit_copy;
    assign boundary_done = stage_boundary && stage_tone == 1'(t);
    assign decide[t] = projection_valid && projection_tone == 1'(t);
    assign skipped[t] = update_skip[t] || hit_update[t];
    assign compute = stage_update && stage_tone == 1'(t);
    assign update_request_next[t] = (decide[t] && !skipped[t]) || (update_request[t] && !update_grant[t]);
    assign boundary_request_next[t] = copy_load[t] || (boundary_request[t] && !boundary_grant[t]);

    always_comb begin
      if (hit_copy) begin
        copy_source = centroid_wdata;
      end else if (bypass) begin
        copy_source = update_word[t];
      end else begin
        copy_source = ram_read_data;
      end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_context[t] <= '0;
        copy_loaded[t] <= 1'b0;
        copy_fetch[t] <= 1'b0;
        boundary_current[t] <= 1'b0;
        fill_stage1[t] <= 1'b0;
        fill_stage2[t] <= 1'b0;
        fill_stage3[t] <= 1'b0;
        update_active[t] <= 1'b0;
        update_deciding[t] <= 1'b0;
        update_writing[t] <= 1'b0;
        update_skip[t] <= 1'b0;
        dither[t] <= 8'h01;
      end else begin
        if (window_new) begin
          copy_context[t] <= window_context[t];
        end

        if (copy_load[t]) begin
          copy_loaded[t] <= 1'b1;
        end

        if (window_new) begin
          copy_fetch[t] <= 1'b1;
        end else if (fetch_issue) begin
          copy_fetch[t] <= 1'b0;
        end

        if (copy_load[t]) begin
          boundary_current[t] <= 1'b0;
        end else if (boundary_done) begin
          boundary_current[t] <= 1'b1;
        end

        fill_stage1[t] <= fetch_issue;
        fill_stage2[t] <= fill_stage1[t] && !fetch_cancel;
        fill_stage3[t] <= fill_stage2[t] && !fetch_cancel;

        if (window_valid[t]) begin
          update_active[t] <= 1'b1;
        end else if ((decide[t] && skipped[t]) || update_writing[t]) begin
          update_active[t] <= 1'b0;
        end

        if (window_valid[t]) begin
          update_deciding[t] <= 1'b1;
        end else if (decide[t]) begin
          update_deciding[t] <= 1'b0;
        end

        update_writing[t] <= compute;

        // The boundary is taken a cycle after the window ends, with x_load,
        // so that one completed in the window's last cycle still counts. With
        // 16-sample windows only a command write can leave it stale here.
        if (window_valid[t]) begin
          update_skip[t] <= hit_copy;
        end else if (x_load[t]) begin
          update_skip[t] <= update_skip[t] || !boundary_current[t] || hit_update[t];
        end else if (hit_update[t]) begin
          update_skip[t] <= 1'b1;
        end

        if (update_writing[t]) begin
          dither[t] <= {dither[t][6:0], dither[t][7] ^ dither[t][5] ^ dither[t][4] ^ dither[t][3]};
        end
      end
    end

    // COPY OF THE CENTROIDS
    rdo_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load[t]),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_word_bank <= copy_source;
      copy_n_i_bank <= 17'($signed(copy_source[31:16])) - 17'($signed(copy_source[63:48]));
      copy_n_q_bank <= 17'($signed(copy_source[15:0])) - 17'($signed(copy_source[47:32]));
      copy_s_i_bank <= 17'($signed(copy_source[63:48])) + 17'($signed(copy_source[31:16]));
      copy_s_q_bank <= 17'($signed(copy_source[47:32])) + 17'($signed(copy_source[15:0]));
    end

    assign copy_n_i[t] = copy_n_i_bank;
    assign copy_n_q[t] = copy_n_q_bank;
    assign copy_s_i[t] = copy_s_i_bank;
    assign copy_s_q[t] = copy_s_q_bank;

    // BOUNDARY OF THE COPY
    rdo_clock_gate u_boundary_gate (
      .clk         (clk),
      .enable      (boundary_done),
      .test_enable (test_enable),
      .gated_clk   (boundary_clk)
    );

    always_ff @(posedge boundary_clk) begin
      boundary_n_i_bank <= copy_n_i_bank;
      boundary_n_q_bank <= copy_n_q_bank;
      boundary_b_bank <= product_total[33:0];
    end


    // WINDOW HANDED TO THE DECISION
    rdo_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (window_valid[t]),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      update_context_bank <= copy_context[t];
      update_table_flag_bank <= window_table_flag[t];
      update_timestamp_bank <= window_timestamp[t];
    end

    rdo_clock_gate u_settle_gate (
      .clk         (clk),
      .enable      (x_load[t]),
      .test_enable (test_enable),
      .gated_clk   (settle_clk)
    );

    always_ff @(posedge settle_clk) begin
      update_n_i_bank <= boundary_n_i_bank;
      update_n_q_bank <= boundary_n_q_bank;
      update_b_bank <= boundary_b_bank;
    end

    assign update_context[t] = update_context_bank;
    assign update_n_i[t] = update_n_i_bank;
    assign update_n_q[t] = update_n_q_bank;
    assign update_b[t] = update_b_bank;
    assign update_table_flag[t] = update_table_flag_bank;
    assign update_timestamp[t] = update_timestamp_bank;

    rdo_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (window_valid[t] || compute),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (window_valid[t]) begin
        update_word_bank <= copy_word_bank;
      end else begin
        update_word_bank <= compute_result;
      end
    end

    assign update_word[t] = update_word_bank;

    rdo_clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (decide[t]),
      .test_enable (test_enable),
      .gated_clk   (delta_clk)
    );

    always_ff @(posedge delta_clk) begin
      update_delta_i_bank <= 17'($signed(x_i[t])) - 17'($signed(assigned_i));
      update_delta_q_bank <= 17'($signed(x_q[t])) - 17'($signed(assigned_q));
      update_triplet_bank <= triplet;
    end

    assign update_delta_i[t] = update_delta_i_bank;
    assign update_delta_q[t] = update_delta_q_bank;
    assign update_triplet[t] = update_triplet_bank;

    // CHECKS
    // The previous update must be written and the copy loaded when a window ends.
    always_ff @(posedge clk) begin
      if (rst_n && window_valid[t]) begin
        assert (!update_active[t] && copy_loaded[t]);
      end
    end
  end

  // One SRAM request per cycle, one update write at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_update && command_accept) && !(fetch_any && command_accept));
      assert ((update_writing & (update_writing - TONES'(1))) == '0);
    end
  end

endmodule
