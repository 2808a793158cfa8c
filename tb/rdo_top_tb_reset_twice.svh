  // TWO LANE RESETS IN A ROW
  // The first reset falls a few core cycles after the capture of a window's
  // last sample, so that its aborted words may still wait behind the
  // window's decision when the second reset is seen. The second falls once
  // the core side has seen the first release. Only samples after the second
  // release carry frame bits.
  localparam int  TWICE_RUNNING_REPEATS = 40;
  localparam int  TWICE_ARMED_REPEATS = 2;
  localparam int  TWICE_QUEUED = 3;
  localparam int  TWICE_OFFSETS = 8;   // core cycles from the capture to the first reset
  localparam int  TWICE_FLIGHT_WINDOW = 3;   // windows of the running shot before the one in flight
  localparam real TWICE_GAP_SPREAD_NS = 10.0;

  int          twice_queued [2][TWICE_QUEUED];
  bit          twice_tracing;
  logic [63:0] twice_words [$];
  longint      twice_word_abs [$];
  bit          twice_covered [TWICE_OFFSETS][2];

  // WORD TRACE
  // A word moves at the rising edge after a falling edge that sees valid
  // and ready high.
  task automatic twice_monitor(int lane);
    while (twice_tracing) begin
      @(negedge clk_core);
      if (res_valid && res_ready && res_data[59:58] == 2'(lane) &&
          (res_data[63:60] == 4'(TYPE_DECISION) || res_data[63:60] == 4'(TYPE_ABORTED))) begin
        twice_words.push_back(res_data);
        twice_word_abs.push_back(abs_cycle + 1);
      end
    end
  endtask

  function automatic void twice_show_trace(int lane);
    $display("  words of lane %0d, by cycle of the timebase:", lane);
    foreach (twice_words[index]) begin
      logic [63:0] word;
      word = twice_words[index];
      if (word[63:60] == 4'(TYPE_DECISION))
        $display("  cycle %0d: tone %0d decision, context %0d, Pr %0d, timestamp %0d", twice_word_abs[index] - timebase_origin,
                 word[57], word[56:52], $signed(word[47:32]), word[31:0]);
      else
        $display("  cycle %0d: tone %0d aborted, context %0d, %0d windows, timestamp %0d", twice_word_abs[index] - timebase_origin,
                 word[57], word[56:52], word[47:32], word[31:0]);
    end
  endfunction

  function automatic void twice_fail(int lane, string message);
    if (!failed)
      twice_show_trace(lane);
    fail(message);
  endfunction

  // The first queued shot of the tone that no reset ended
  function automatic int twice_front(int tone);
    for (int index = 0; index < TWICE_QUEUED; index++)
      if (shot_log[twice_queued[tone][index]].aborted < 0)
        return twice_queued[tone][index];
    return -1;
  endfunction

  // FIRST WINDOW
  // Waits until the window from the first frame must have been decided.
  task automatic twice_check(int lane, int kept, int frame, string name);
    longint due_abs;
    longint ts_abs [2];
    string seen;

    // The sample taken on the releasing edge, the second, enters the FIFO at
    // the third, so it is the first that the lane keeps. The bench takes
    // samples as valid from the third edge only, because other runs add
    // synchronizer latency, and this run marks that one sample itself.
    repeat (2) @(posedge lane_clk[lane]);
    #0.1;
    if (lane_captured[lane] != kept)
      fail($sformatf("bench: lane %0d took sample %0d at the second edge after the release, expected %0d",
                     lane, lane_captured[lane], kept));
    sample_valid[lane][kept] = 1'b1;

    due_abs = -1;
    while (due_abs < 0 || abs_cycle <= due_abs) begin
      @(negedge clk_core);
      if (due_abs < 0 && lane_captured[lane] >= frame + QUEUED_WINDOW - 1 + LANE_PIPE_EDGES)
        due_abs = exit_limit(lane, frame + QUEUED_WINDOW - 1) + LATENCY_LIMIT + QUEUED_WORD_MARGIN;
    end

    // First decision of the queued context
    ts_abs = '{-1, -1};
    foreach (twice_words[index])
      if (twice_words[index][63:60] == 4'(TYPE_DECISION) && twice_words[index][56:52] == 5'(QUEUED_CONTEXT) &&
          ts_abs[twice_words[index][57]] < 0)
        ts_abs[twice_words[index][57]] = ts_to_abs(int'(twice_words[index][31:0]));

    // Start on the first frame
    for (int tone = 0; tone < 2; tone++) begin
      int id;
      id = twice_front(tone);
      if (id < 0)
        twice_fail(lane, $sformatf("%s: tone %0d has no queued shot left after the second release", name, tone));
      seen = shot_log[id].start < 0 ? $sformatf("no decision by cycle %0d", due_abs - timebase_origin)
                                     : $sformatf("started at sample %0d", shot_log[id].start);
      if (shot_log[id].start != frame)
        twice_fail(lane, $sformatf("%s: tone %0d's queued shot did not start on the first framed sample %0d after the second release, %s",
                                   name, tone, frame, seen));
      if (!leaves_at(lane, frame + QUEUED_WINDOW - 1, ts_abs[tone]))
        twice_fail(lane, $sformatf("%s: tone %0d's first decision has timestamp %0d, not that of samples %0d to %0d",
                                   name, tone, ts_abs[tone] - timebase_origin, frame, frame + QUEUED_WINDOW - 1));
    end
  endtask

  // ONE CASE
  task automatic twice_case(int number, int lane, longint period_ps, int offset, int frame_delay);
    int running [2];
    int armed [2];
    int first_queued [2];
    int early [2];
    int ended [2];
    int later_start;
    int last;
    int kept;
    int frame;
    int aborts_before;
    int taken_offset;
    longint first_abs;
    longint second_abs;
    longint cycle_start_ps;
    longint target_ps;
    longint release_ps;
    longint last_ts [2];
    real length;
    real gap;
    string name;

    length = 4.0 * ps_to_ns(period_ps > core_period_ps ? period_ps : core_period_ps);
    if (length < 32.0)
      length = 32.0;
    queued_lane_period(lane, period_ps);
    reframe_lane(lane, lane_next[lane] + 1, QUEUED_WINDOW);
    for (int tone = 0; tone < 2; tone++)
      centroid_write(lane, tone, QUEUED_CONTEXT, queued_centroids(), 1'b0);
    wait_idle(2000, $sformatf("centroids of channel %0d", lane));

    // Running, armed and queued shots
    for (int tone = 0; tone < 2; tone++)
      running[tone] = shot(lane, tone, 0, QUEUED_WINDOW, 0, TWICE_RUNNING_REPEATS, 1'b0);
    for (int tone = 0; tone < 2; tone++)
      armed[tone] = shot(lane, tone, 1, QUEUED_WINDOW, random_early(QUEUED_WINDOW), TWICE_ARMED_REPEATS, 1'b0);
    for (int tone = 0; tone < 2; tone++) begin
      early[tone] = random_early(QUEUED_WINDOW);
      for (int index = 0; index < TWICE_QUEUED; index++)
        twice_queued[tone][index] = shot(lane, tone, QUEUED_CONTEXT, QUEUED_WINDOW, early[tone], 1, 1'b0);
      first_queued[tone] = twice_queued[tone][0];
    end
    twice_words.delete();
    twice_word_abs.delete();
    twice_tracing = 1'b1;
    fork
      twice_monitor(lane);
    join_none
    wait_shot_started(running[0], 400);
    wait_shot_started(running[1], 400);

    // Window in flight
    later_start = shot_log[running[0]].start > shot_log[running[1]].start ? shot_log[running[0]].start : shot_log[running[1]].start;
    last = later_start + TWICE_FLIGHT_WINDOW * QUEUED_WINDOW + QUEUED_WINDOW - 1;
    while (lane_captured[lane] < last) begin
      @(posedge lane_clk[lane]);
      #0.1;
    end
    if (lane_captured[lane] != last)
      fail($sformatf("bench: lane %0d had taken sample %0d when the window in flight should end at %0d", lane, lane_captured[lane], last));
    for (int index = lane_next[lane]; index < MAX_SAMPLES; index++)
      lane_sample[lane][index][12] = 1'b0;
    for (int tone = 0; tone < 2; tone++)
      if (command_accept_abs[shot_log[twice_queued[tone][TWICE_QUEUED - 1]].command % MAX_COMMANDS] < 0)
        fail($sformatf("bench: the queued shots of lane %0d were not taken before the first reset", lane));

    // First reset, at a random place in the core cycle offset cycles after
    // the capture. The alignment may move it into the next cycle.
    cycle_start_ps = core_first_rise_ps + (capture_abs[lane][last] + offset - 1) * core_period_ps;
    target_ps = cycle_start_ps + 200 + longint'($urandom_range(0, int'(core_period_ps) - 400));
    if (target_ps < now_ps() + 200)
      target_ps = now_ps() + 200;
    #(ps_to_ns(target_ps - now_ps()));
    queued_align(lane, length);
    aborts_before = aborts_checked;
    lane_rst_n[lane] = 1'b0;
    lane_reset_abs[lane] = abs_cycle;
    aborts_allowed[lane] = 1'b1;
    first_abs = abs_cycle;
    taken_offset = int'(abs_cycle - capture_abs[lane][last]);
    #(length);
    lane_rst_n[lane] = 1'b1;
    release_ps = now_ps();

    // Second reset, once the first release has crossed both synchronizers
    #(2.0 * ps_to_ns(period_ps) + 3.0 * ps_to_ns(core_period_ps) + TWICE_GAP_SPREAD_NS * real'($urandom_range(0, 100)) / 100.0);
    queued_align(lane, length);
    gap = ps_to_ns(now_ps() - release_ps);
    lane_reset_previous_abs[lane] = lane_reset_abs[lane];
    lane_rst_n[lane] = 1'b0;
    lane_reset_abs[lane] = abs_cycle;
    second_abs = abs_cycle;
    #(length);
    lane_rst_n[lane] = 1'b1;

    // Frames from the first or second sample kept, then every 40 samples
    // for the queued shots that follow
    kept = lane_clk[lane] ? lane_next[lane] + 1 : lane_next[lane];
    frame = kept + frame_delay;
    for (int index = lane_next[lane]; index < MAX_SAMPLES; index++)
      lane_sample[lane][index][12] = index >= frame && (index - frame) % QUEUED_SECOND_FRAME == 0 &&
                                     (index - frame) / QUEUED_SECOND_FRAME < TWICE_QUEUED;
    queued_draw(lane, frame, first_queued);
    name = $sformatf("case %0d (lane %0d at %0.4f ns, first reset %0d cycles after the capture of sample %0d, second %0.1f ns after the first release, frame on kept sample %0d)",
                     number, lane, ps_to_ns(period_ps), taken_offset, last, gap, frame_delay + 1);

    twice_check(lane, kept, frame, name);
    wait_idle(2000, $sformatf("shots after the two resets of lane %0d", lane));
    twice_tracing = 1'b0;

    // Running and armed shots, ended by the first reset
    for (int tone = 0; tone < 2; tone++) begin
      int completed;
      int id;
      int pair [2];
      id = running[tone];
      completed = (last + 1 - shot_log[id].start) / QUEUED_WINDOW - 1;
      if ((shot_log[id].done != completed && shot_log[id].done != completed + 1) ||
          shot_log[id].aborted != shot_log[id].repeats - shot_log[id].done)
        twice_fail(lane, $sformatf("%s: tone %0d's running shot decided %0d and aborted %0d of %0d windows, expected %0d or %0d decided",
                                   name, tone, shot_log[id].done, shot_log[id].aborted, shot_log[id].repeats, completed, completed + 1));
      id = armed[tone];
      if (shot_log[id].done != 0 || shot_log[id].aborted != shot_log[id].repeats)
        twice_fail(lane, $sformatf("%s: tone %0d's armed shot decided %0d and aborted %0d of %0d windows",
                                   name, tone, shot_log[id].done, shot_log[id].aborted, shot_log[id].repeats));
      pair = '{running[tone], armed[tone]};
      foreach (pair[index]) begin
        id = pair[index];
        if (shot_log[id].aborted_abs < first_abs || shot_log[id].aborted_abs >= second_abs)
          twice_fail(lane, $sformatf("%s: tone %0d's shot on context %0d was aborted at cycle %0d, not at the first reset (cycles %0d to %0d)",
                                     name, tone, shot_log[id].context_index, shot_log[id].aborted_abs - timebase_origin,
                                     first_abs - timebase_origin, second_abs - 1 - timebase_origin));
      end
    end

    // Queued shots. The channel may take up to two of them between the
    // resets, and the second reset then ends those.
    for (int tone = 0; tone < 2; tone++) begin
      ended[tone] = 0;
      for (int index = 0; index < TWICE_QUEUED; index++) begin
        int id;
        id = twice_queued[tone][index];
        if (shot_log[id].aborted >= 0) begin
          if (index != ended[tone] || index >= 2 || shot_log[id].done != 0 || shot_log[id].aborted != 1 ||
              shot_log[id].aborted_abs < second_abs)
            twice_fail(lane, $sformatf("%s: tone %0d's queued shot %0d was aborted with %0d windows at cycle %0d, the second reset fell in cycle %0d",
                                       name, tone, index, shot_log[id].aborted, shot_log[id].aborted_abs - timebase_origin,
                                       second_abs - timebase_origin));
          ended[tone]++;
        end else if (shot_log[id].done != 1 || shot_log[id].start != frame + (index - ended[tone]) * QUEUED_SECOND_FRAME) begin
          twice_fail(lane, $sformatf("%s: tone %0d's queued shot %0d decided %0d windows from sample %0d, expected 1 from sample %0d",
                                     name, tone, index, shot_log[id].done, shot_log[id].start,
                                     frame + (index - ended[tone]) * QUEUED_SECOND_FRAME));
        end
      end
    end
    if (aborts_checked - aborts_before != 4 + ended[0] + ended[1])
      twice_fail(lane, $sformatf("%s: %0d aborted words, expected %0d", name, aborts_checked - aborts_before, 4 + ended[0] + ended[1]));

    // Each tone's words in the order of their timestamps
    last_ts = '{-1, -1};
    foreach (twice_words[index]) begin
      int tone;
      tone = int'(twice_words[index][57]);
      if (longint'(twice_words[index][31:0]) < last_ts[tone])
        twice_fail(lane, $sformatf("%s: tone %0d's word %016h came after one with timestamp %0d", name, tone, twice_words[index], last_ts[tone]));
      last_ts[tone] = longint'(twice_words[index][31:0]);
    end

    aborts_allowed[lane] = 1'b0;
    lane_reset_previous_abs[lane] = -1;
    if (taken_offset >= 0 && taken_offset < TWICE_OFFSETS)
      twice_covered[taken_offset][frame_delay] = 1'b1;
    $display("reset_twice: %s, %0d and %0d queued shots ended by the second reset, the others from sample %0d",
             name, ended[0], ended[1], frame);
  endtask

  // Each lane takes some cases at every period. A case whose first reset
  // was moved into the next cycle by the alignment still runs, but every
  // offset must be taken with both frame positions.
  task automatic run_reset_twice();
    longint periods [4];
    periods = '{8000, 7200, 11000, core_period_ps};
    twice_tracing = 1'b0;
    for (int offset = 0; offset < TWICE_OFFSETS; offset++)
      twice_covered[offset] = '{1'b0, 1'b0};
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

    for (int step = 0; step < 4; step++)
      for (int index = 0; index < 2 * TWICE_OFFSETS; index++)
        twice_case(step * 2 * TWICE_OFFSETS + index, (index + step) % 4, periods[step], index / 2, index % 2);

    for (int offset = 0; offset < TWICE_OFFSETS; offset++)
      for (int frame_delay = 0; frame_delay < 2; frame_delay++)
        if (!twice_covered[offset][frame_delay])
          fail($sformatf("bench: no case had its first reset %0d cycles after the capture with the frame on kept sample %0d",
                         offset, frame_delay + 1));
  endtask
