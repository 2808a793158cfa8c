  // QUEUED SHOTS THROUGH A LANE RESET
  // The lane clock runs through every release. The first sample that the lane
  // logic keeps, taken at the third rising edge after the release, carries a
  // frame bit, and so does the sample 40 later. Each shot queued in the top
  // during the reset must start on the first of them.
  localparam int     QUEUED_WINDOW = 16;
  localparam int     QUEUED_SECOND_FRAME = 40;
  localparam int     QUEUED_CONTEXT = 2;
  localparam int     QUEUED_DRAWS = 200;
  localparam longint QUEUED_WORD_MARGIN = 4;   // cycles for the two tones and the merge

  // Sum shifts that leave x near 1,000 and a projection shift of 0 keep the
  // low bits of Pr, so that a window with one sample lost decides otherwise.
  function automatic int queued_sum_shift(int amplitude);
    if (amplitude >= 512)
      return 8;
    if (amplitude >= 64)
      return 5;
    return 2;
  endfunction

  // S = -T with small T, so that P = 4 * (T_I * x_I + T_Q * x_Q)
  function automatic logic [63:0] queued_centroids();
    int t_i;
    int t_q;
    t_i = $urandom_range(0, 3);
    t_q = $urandom_range(0, 3);
    t_i = t_i < 2 ? t_i - 2 : t_i - 1;
    t_q = t_q < 2 ? t_q - 2 : t_q - 1;
    return {16'(-t_i), 16'(-t_q), 16'(t_i), 16'(t_q)};
  endfunction

  // LANE TIMING
  task automatic queued_lane_period(int lane, longint period_ps);
    lane_period_now[lane] = period_ps;
    repeat (4) @(posedge lane_clk[lane]);
  endtask

  function automatic bit queued_near_lane_edge(int lane, longint t);
    longint period;
    longint phase;
    period = lane_period_now[lane];
    phase = (t - lane_last_rise_ps[lane]) % period;
    if (phase < 0)
      phase += period;
    return phase < 150 || phase > period - 150 || (phase > period / 2 - 150 && phase < period / 2 + 150);
  endfunction

  // Moves forward until neither the assertion nor the release, length_ns
  // later, lies near an edge of clk_core or of the lane clock.
  task automatic queued_align(int lane, real length_ns);
    longint release_ps;
    release_ps = now_ps() + longint'(length_ns * 1000.0);
    while (near_edge(now_ps(), core_first_rise_ps, core_period_ps, 150) || queued_near_lane_edge(lane, now_ps()) ||
           near_edge(release_ps, core_first_rise_ps, core_period_ps, 150) || queued_near_lane_edge(lane, release_ps)) begin
      #0.1;
      release_ps = now_ps() + longint'(length_ns * 1000.0);
    end
  endtask

  // Called at the release. Returns the first sample that the lane logic
  // keeps, which with the one 40 later are the only frames from here on.
  function automatic int queued_reframe(int lane);
    int first;
    first = lane_clk[lane] ? lane_next[lane] + 2 : lane_next[lane] + 1;
    for (int index = lane_next[lane]; index < MAX_SAMPLES; index++)
      lane_sample[lane][index][12] = index == first || index == first + QUEUED_SECOND_FRAME;
    return first;
  endfunction

  // WINDOW DATA
  function automatic logic [16:0] queued_outcome(int tone_index, int first, int early);
    longint x_i;
    longint x_q;
    longint projection;
    bit triplet;
    model_window(tone_index, first, first, QUEUED_WINDOW, early, x_i, x_q);
    model_decide(model_centroid[tone_index][QUEUED_CONTEXT], x_i, x_q, model_proj_shift[tone_index], triplet, projection);
    return {triplet, 16'(projection)};
  endfunction

  // The window from the first frame must decide otherwise than the window
  // from the second frame and than any copy of itself with one sample lost.
  function automatic bit queued_telling(int tone_index, int first, int early);
    int lane;
    bit telling;
    logic [16:0] outcome;
    logic [12:0] kept [QUEUED_WINDOW + 1];
    lane = tone_index / 2;
    outcome = queued_outcome(tone_index, first, early);
    if (outcome[15:0] == 16'h7FFF || outcome[15:0] == 16'h8000)
      return 1'b0;
    if (queued_outcome(tone_index, first + QUEUED_SECOND_FRAME, early) == outcome)
      return 1'b0;
    telling = 1'b1;
    for (int index = 0; index <= QUEUED_WINDOW; index++)
      kept[index] = lane_sample[lane][first + index];
    for (int lost = 0; lost < QUEUED_WINDOW; lost++) begin
      for (int index = lost; index < QUEUED_WINDOW; index++)
        lane_sample[lane][first + index] = kept[index + 1];
      if (queued_outcome(tone_index, first, early) == outcome)
        telling = 1'b0;
      for (int index = 0; index <= QUEUED_WINDOW; index++)
        lane_sample[lane][first + index] = kept[index];
    end
    return telling;
  endfunction

  // Draws new data for the two windows until both tones tell them apart.
  // Called at the release, before any of these samples is driven.
  function automatic void queued_draw(int lane, int first, int ids [2]);
    for (int draw = 0; draw < QUEUED_DRAWS; draw++) begin
      if (queued_telling(lane * 2, first, shot_log[ids[0]].early) &&
          queued_telling(lane * 2 + 1, first, shot_log[ids[1]].early))
        return;
      for (int index = first; index <= first + QUEUED_SECOND_FRAME + QUEUED_WINDOW; index++)
        if (index <= first + QUEUED_WINDOW || index >= first + QUEUED_SECOND_FRAME)
          lane_sample[lane][index][11:0] = 12'(int'($urandom_range(0, 2 * lane_amplitude[lane])) - lane_amplitude[lane]);
    end
    fail($sformatf("bench: no draw of lane %0d's samples in %0d tells a lost sample apart", lane, QUEUED_DRAWS));
  endfunction

  // FIRST WINDOW
  // Waits until the window from the first frame must have been decided, so
  // that a shot that lets the frame pass fails here and not on the word of
  // its later window.
  task automatic queued_check(int lane, int ids [2], int first, string name);
    longint due_abs;
    longint ts_abs [2];
    string seen;

    // Bench's own edge count
    repeat (3) @(posedge lane_clk[lane]);
    #0.1;
    if (lane_captured[lane] != first || !sample_valid[lane][first])
      fail($sformatf("bench: lane %0d took sample %0d at the third edge after the release, expected %0d",
                     lane, lane_captured[lane], first));

    // Decisions of the queued context up to the due cycle
    due_abs = -1;
    ts_abs = '{-1, -1};
    while (due_abs < 0 || abs_cycle <= due_abs) begin
      @(posedge clk_core);
      if (res_valid && res_ready && res_data[63:60] == 4'(TYPE_DECISION) && res_data[59:58] == 2'(lane) &&
          res_data[56:52] == 5'(QUEUED_CONTEXT) && ts_abs[res_data[57]] < 0)
        ts_abs[res_data[57]] = ts_to_abs(int'(res_data[31:0]));
      if (due_abs < 0 && lane_captured[lane] >= first + QUEUED_WINDOW - 1 + LANE_PIPE_EDGES)
        due_abs = exit_limit(lane, first + QUEUED_WINDOW - 1) + LATENCY_LIMIT + QUEUED_WORD_MARGIN;
    end

    // Start on the first frame
    foreach (ids[tone]) begin
      seen = shot_log[ids[tone]].start < 0 ? $sformatf("no decision by cycle %0d", due_abs - timebase_origin)
                                           : $sformatf("started at sample %0d", shot_log[ids[tone]].start);
      if (shot_log[ids[tone]].start != first)
        fail($sformatf("%s of lane %0d at %0.4f ns: tone %0d's queued shot did not start on the first framed sample %0d after the release, %s",
                       name, lane, ps_to_ns(lane_period_now[lane]), tone, first, seen));
      if (!leaves_at(lane, first + QUEUED_WINDOW - 1, ts_abs[tone]))
        fail($sformatf("%s of lane %0d: tone %0d's first decision has timestamp %0d, not that of samples %0d to %0d",
                       name, lane, tone, ts_abs[tone] - timebase_origin, first, first + QUEUED_WINDOW - 1));
    end
  endtask

  // CASE A, A LONG RESET
  // The shots are sent 60 ns into a 432 ns reset of an idle channel.
  task automatic queued_long_reset(int lane, longint period_ps);
    int ids [2];
    int first;
    string name;
    name = "long reset";
    queued_lane_period(lane, period_ps);
    for (int tone = 0; tone < 2; tone++)
      centroid_write(lane, tone, QUEUED_CONTEXT, queued_centroids(), 1'b0);
    wait_idle(2000, $sformatf("centroids of channel %0d", lane));

    queued_align(lane, 432.0);
    lane_rst_n[lane] = 1'b0;
    lane_reset_abs[lane] = abs_cycle;
    #60.0;
    foreach (ids[tone])
      ids[tone] = shot(lane, tone, QUEUED_CONTEXT, QUEUED_WINDOW, 0, 1, 1'b0);
    #372.0;
    if (command_accept_abs[shot_log[ids[1]].command % MAX_COMMANDS] < 0)
      fail($sformatf("%s of lane %0d: the SHOT commands sent 60 ns into the reset were not taken before its release", name, lane));
    lane_rst_n[lane] = 1'b1;
    first = queued_reframe(lane);
    queued_draw(lane, first, ids);

    queued_check(lane, ids, first, name);
    wait_idle(2000, $sformatf("shots after the %s of lane %0d", name, lane));
    foreach (ids[tone])
      if (shot_log[ids[tone]].done != 1)
        fail($sformatf("%s of lane %0d: tone %0d's queued shot decided %0d of 1 window", name, lane, tone, shot_log[ids[tone]].done));
    $display("reset_queued: %s, lane %0d at %0.4f ns, both queued shots from sample %0d",
             name, lane, ps_to_ns(period_ps), first);
  endtask

  // CASE B, A MINIMUM-LENGTH RESET IN MID-SHOT
  // Each tone has a shot of 40 windows running, one armed and one queued in
  // the top. The minimum length is four periods of the slower clock, never
  // under 32 ns.
  task automatic queued_short_reset(int lane, longint period_ps);
    int running [2];
    int armed [2];
    int queued [2];
    int middle;
    int reset_index;
    int first;
    int aborts_before;
    real length;
    string name;
    name = "short reset";
    length = 4.0 * ps_to_ns(period_ps > core_period_ps ? period_ps : core_period_ps);
    if (length < 32.0)
      length = 32.0;
    queued_lane_period(lane, period_ps);
    reframe_lane(lane, lane_next[lane] + 1, QUEUED_WINDOW);
    for (int tone = 0; tone < 2; tone++)
      centroid_write(lane, tone, QUEUED_CONTEXT, queued_centroids(), 1'b0);
    wait_idle(2000, $sformatf("centroids of channel %0d", lane));

    foreach (running[tone])
      running[tone] = shot(lane, tone, 0, QUEUED_WINDOW, random_early(QUEUED_WINDOW), 40, 1'b0);
    foreach (armed[tone])
      armed[tone] = shot(lane, tone, 1, QUEUED_WINDOW, random_early(QUEUED_WINDOW), 3, 1'b0);
    foreach (queued[tone])
      queued[tone] = shot(lane, tone, QUEUED_CONTEXT, QUEUED_WINDOW, random_early(QUEUED_WINDOW), 1, 1'b0);
    wait_shot_started(running[0], 400);
    wait_shot_started(running[1], 400);

    // Reset in the middle of the fifth window of the later shot
    middle = shot_log[running[0]].start > shot_log[running[1]].start ? shot_log[running[0]].start : shot_log[running[1]].start;
    middle += 4 * QUEUED_WINDOW + QUEUED_WINDOW / 2;
    while (lane_next[lane] < middle)
      @(negedge lane_clk[lane]);
    #2.0;
    queued_align(lane, length);
    aborts_before = aborts_checked;
    lane_rst_n[lane] = 1'b0;
    lane_reset_abs[lane] = abs_cycle;
    aborts_allowed[lane] = 1'b1;
    reset_index = lane_next[lane] - 1;
    #(length);
    lane_rst_n[lane] = 1'b1;
    first = queued_reframe(lane);
    queued_draw(lane, first, queued);

    queued_check(lane, queued, first, name);
    wait_idle(2000, $sformatf("shots after the %s of lane %0d", name, lane));

    // Aborted words with their counts
    if (aborts_checked - aborts_before != 4)
      fail($sformatf("%s of lane %0d: %0d aborted words, expected one for each running and armed shot (4)",
                     name, lane, aborts_checked - aborts_before));
    for (int tone = 0; tone < 2; tone++) begin
      int expected_done;
      int id;
      id = running[tone];
      expected_done = 0;
      while (shot_log[id].start + (expected_done + 1) * QUEUED_WINDOW - 1 < reset_index)
        expected_done++;
      if (shot_log[id].done != expected_done || shot_log[id].aborted != shot_log[id].repeats - expected_done)
        fail($sformatf("%s of lane %0d: tone %0d's running shot decided %0d and aborted %0d of %0d windows, expected %0d decided",
                       name, lane, tone, shot_log[id].done, shot_log[id].aborted, shot_log[id].repeats, expected_done));
      id = armed[tone];
      if (shot_log[id].done != 0 || shot_log[id].aborted != shot_log[id].repeats)
        fail($sformatf("%s of lane %0d: tone %0d's armed shot decided %0d and aborted %0d of %0d windows",
                       name, lane, tone, shot_log[id].done, shot_log[id].aborted, shot_log[id].repeats));
      if (shot_log[queued[tone]].done != 1)
        fail($sformatf("%s of lane %0d: tone %0d's queued shot decided %0d of 1 window", name, lane, tone, shot_log[queued[tone]].done));
    end
    aborts_allowed[lane] = 1'b0;
    $display("reset_queued: %s of %0.1f ns, lane %0d at %0.4f ns, four shots aborted, both queued shots from sample %0d",
             name, length, lane, ps_to_ns(period_ps), first);
  endtask

  // Each lane takes both cases, at a different period in each.
  task automatic run_reset_queued();
    longint periods [4];
    periods = '{7200, 8000, 11000, core_period_ps};
    ready_mode = READY_ALWAYS;
    configure_all(1'b1, 1'b0);
    for (int tone_index = 0; tone_index < 8; tone_index++) begin
      reg_write(tone_index / 2, tone_index % 2, 3, queued_sum_shift(lane_amplitude[tone_index / 2]));
      reg_write(tone_index / 2, tone_index % 2, 4, 0);
    end
    load_contexts(0, 2);
    for (int lane = 0; lane < 4; lane++)
      fill_lane(lane, 0, QUEUED_WINDOW);
    wait_idle(2000, "setup");
    start_lanes();

    for (int step = 0; step < 4; step++) begin
      queued_long_reset(step, periods[step]);
      queued_short_reset((step + 2) % 4, periods[step]);
    end
  endtask
