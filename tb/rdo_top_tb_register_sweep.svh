  // REGISTER WRITES ACROSS A WINDOW
  // In every trial each tone decides one 24-sample window with an early part
  // of 12, and a REG_WRITE gives one register of the tone a new value. The
  // offset of a write is the cycle in which its value word is taken, counted
  // from the cycle in which the window's last early sample leaves the FIFO.
  // The bench infers that cycle from the latency of the window's last
  // sample, which the timestamp gives, so the offsets may all be one off.
  localparam int SWEEP_WINDOW = 24;
  localparam int SWEEP_EARLY = 12;
  localparam int SWEEP_FIRST_OFFSET = -20;
  localparam int SWEEP_LAST_OFFSET = 36;
  localparam int SWEEP_SPAN = SWEEP_LAST_OFFSET - SWEEP_FIRST_OFFSET + 1;
  localparam int SWEEP_ANCHOR = 22;             // samples from the anchor to the frame
  localparam int SWEEP_SETTLE = 40;             // cycles from the decisions to the reads
  localparam longint SWEEP_PHASE_PS = 3000;     // lane 0 captures the frame this long after a core edge
  localparam int SWEEP_EXTRA_TRIALS = 24;
  localparam int SWEEP_ATTEMPTS = 4;
  localparam int SWEEP_REFUSALS = 16;
  localparam int SWEEP_LEAD = 3;                // cycles from a split header to its value word push
  localparam int SWEEP_SPACING = SWEEP_LEAD + 3;  // delays of split writes in one trial

  // Each tone sweeps one register. Tones on context 0 decide singlet with
  // Pr = -2 for any single value of TAIL_WEIGHT, SUM_SHIFT or ALPHA, because
  // x_I = x_Q, and a window that mixes two values gives x_I != x_Q. Context 1
  // has n = (1, 2), so that its projection follows x_I and x_Q.
  int          sweep_register [8];
  int          sweep_context [8];
  logic [31:0] sweep_setting [8][5];
  logic [31:0] sweep_new [8];
  bit          sweep_candidate_triplet [8][2];
  longint      sweep_candidate_projection [8][2];
  logic [63:0] sweep_candidate_update [8][2];

  // Writes of the trial
  int          sweep_delay [8];               // cycles after the anchor, -1 for no write
  bit          sweep_split;                   // headers sent ahead of their value words
  int          sweep_value_seq [8];
  int          sweep_offset [8];
  longint      sweep_refused_abs [8][SWEEP_REFUSALS];
  int          sweep_refusals [8];

  // Decisions of the trial
  bit          sweep_expecting [8];
  bit          sweep_seen [8];
  logic [63:0] sweep_word [8];
  int          sweep_first;
  longint      sweep_end_abs;
  int          sweep_shots_seq;

  // Coverage and results
  int          sweep_taken [8][SWEEP_SPAN];
  int          sweep_refused [8][SWEEP_SPAN];
  int          sweep_new_last [8];
  int          sweep_old_first [8];
  int          sweep_trials;
  int          sweep_mismatches;
  int          sweep_mismatches_of [5];
  string       sweep_first_mismatch [5];

  // Loops over the tones run to this variable, because Verilator unrolls
  // loops with a constant bound and inlines their calls, which makes the
  // bench several times slower to build.
  int          sweep_tones;

  typedef struct {
    logic [63:0] word;
    logic [63:0] other;
    int          tone_index;
    int          offset;
    string       what;
  } sweep_read_t;

  sweep_read_t sweep_reads [$];

  function automatic string register_name(int register);
    case (register)
      0: return "PHASE_INC";
      1: return "TAIL_WEIGHT";
      2: return "ALPHA";
      3: return "SUM_SHIFT";
      default: return "PROJ_SHIFT";
    endcase
  endfunction

  function automatic string sweep_slot(int tone_index);
    return $sformatf("%s of channel %0d tone %0d", register_name(sweep_register[tone_index]), tone_index / 2, tone_index % 2);
  endfunction

  function automatic logic [63:0] sweep_centroids(int tone_index);
    return sweep_context[tone_index] == 0 ? 64'h0000_0000_0001_FFFF : 64'h0000_0000_0001_0002;
  endfunction

  function automatic int histogram_bin(longint projection);
    return int'(projection >>> 9) + 64;
  endfunction

  // Wrong results are counted and the run goes on, so that one run shows
  // every register and offset that fails.
  function automatic void sweep_mismatch(int tone_index, string text);
    int register;
    register = sweep_register[tone_index];
    $display("register_sweep: %s", text);
    if (sweep_mismatches_of[register] == 0)
      sweep_first_mismatch[register] = text;
    sweep_mismatches++;
    sweep_mismatches_of[register]++;
  endfunction

  function automatic void sweep_seen_value(int tone_index, int offset, int candidate);
    if (candidate == 1 && offset > sweep_new_last[tone_index])
      sweep_new_last[tone_index] = offset;
    if (candidate == 0 && offset < sweep_old_first[tone_index])
      sweep_old_first[tone_index] = offset;
  endfunction

  // ARITHMETIC OF ONE WINDOW
  // The model's arithmetic with the tone's settings, one register replaced
  function automatic void sweep_outcome(int tone_index, int register, logic [31:0] value, output longint x_i,
                                        output longint x_q, output bit triplet, output longint projection);
    logic [31:0] settings [5];
    for (int index = 0; index < 5; index++)
      settings[index] = sweep_setting[tone_index][index];
    settings[register] = value;
    model_phase_inc[tone_index] = settings[0];
    model_tail_weight[tone_index] = int'(settings[1][9:0]);
    model_sum_shift[tone_index] = int'(settings[3][4:0]);
    model_window(tone_index, sweep_first, sweep_first, SWEEP_WINDOW, SWEEP_EARLY, x_i, x_q);
    model_decide(sweep_centroids(tone_index), x_i, x_q, int'(settings[4][4:0]), triplet, projection);
  endfunction

  // A new value must give a result apart from the old one wherever a window
  // could mix the two: x_I from one and x_Q from the other, Pr from one and
  // the histogram bin from the other, or the I step of the update from one
  // and the Q step from the other. PHASE_INC is not swept, since a write
  // changes the phase step from a later sample on.
  function automatic bit sweep_draw(int tone_index);
    int register;
    bit writing;
    logic [31:0] old_value;
    logic [31:0] value;
    longint x_i [2];
    longint x_q [2];
    bit triplet;
    longint projection;
    register = sweep_register[tone_index];
    writing = sweep_delay[tone_index] >= 0;
    old_value = sweep_setting[tone_index][register];
    case (register)
      0: value = $urandom;
      1: value = $urandom_range(0, 1023);
      2: value = $urandom_range(0, 255);
      3: value = $urandom_range(8, 15);
      default: value = $urandom_range(1, 6);
    endcase
    if (!writing)
      value = old_value;
    else if (value == old_value)
      return 1'b0;
    sweep_new[tone_index] = value;
    for (int candidate = 0; candidate < 2; candidate++) begin
      sweep_outcome(tone_index, register, candidate == 0 ? old_value : value, x_i[candidate], x_q[candidate],
                    sweep_candidate_triplet[tone_index][candidate], sweep_candidate_projection[tone_index][candidate]);
      sweep_candidate_update[tone_index][candidate] =
        model_update(sweep_centroids(tone_index), sweep_candidate_triplet[tone_index][candidate], x_i[candidate], x_q[candidate],
                     int'(register == 2 ? (candidate == 0 ? old_value : value) : sweep_setting[tone_index][2]),
                     model_dither[tone_index]);
    end
    if (sweep_context[tone_index] == 0 &&
        (sweep_candidate_triplet[tone_index][0] || sweep_candidate_projection[tone_index][0] != -2 ||
         sweep_candidate_triplet[tone_index][1] || sweep_candidate_projection[tone_index][1] != -2))
      fail($sformatf("bench: %s does not decide singlet with Pr = -2", sweep_slot(tone_index)));
    if (!writing)
      return 1'b1;
    case (register)
      1, 3:
        for (int first = 0; first < 2; first++) begin
          model_decide(sweep_centroids(tone_index), x_i[first], x_q[1 - first], int'(sweep_setting[tone_index][4][4:0]),
                       triplet, projection);
          if (!triplet && projection == -2)
            return 1'b0;
        end
      2:
        if (sweep_candidate_update[tone_index][0][63:48] == sweep_candidate_update[tone_index][1][63:48])
          return 1'b0;
      4:
        if (histogram_bin(sweep_candidate_projection[tone_index][0]) == histogram_bin(sweep_candidate_projection[tone_index][1]))
          return 1'b0;
      default: ;
    endcase
    return 1'b1;
  endfunction

  // WORDS
  function automatic void sweep_drain();
    while (direct_words.size() > 0) begin
      logic [63:0] word;
      int tone_index;
      word = direct_words.pop_front();
      tone_index = int'(word[59:57]);
      if (word[63:60] == 4'(TYPE_DECISION)) begin
        if (!sweep_expecting[tone_index] || sweep_seen[tone_index])
          fail($sformatf("decision word %016h for tone %0d, which has no open window", word, tone_index));
        sweep_word[tone_index] = word;
        sweep_seen[tone_index] = 1'b1;
        decisions_checked++;
      end else if (word[63:60] == 4'(TYPE_READBACK)) begin
        sweep_read_t entry;
        if (sweep_reads.size() == 0)
          fail($sformatf("unexpected decoder word %016h", word));
        entry = sweep_reads.pop_front();
        if (word != entry.word && word != entry.other)
          sweep_mismatch(entry.tone_index, $sformatf("%s: expected %016h%s, received %016h", entry.what, entry.word,
                                                     entry.other == entry.word ? "" : $sformatf(" or %016h", entry.other), word));
        else if (entry.other != entry.word)
          sweep_seen_value(entry.tone_index, entry.offset, word == entry.word ? 0 : 1);
        readbacks_checked++;
      end else begin
        fail($sformatf("word %016h, the run expects decisions and read-back words only", word));
      end
    end
  endfunction

  function automatic void sweep_expect(int tone_index, logic [63:0] word, logic [63:0] other, string what);
    sweep_read_t entry;
    entry.word = word;
    entry.other = other;
    entry.tone_index = tone_index;
    entry.offset = sweep_offset[tone_index];
    entry.what = what;
    sweep_reads.push_back(entry);
  endfunction

  task automatic sweep_wait_reads(string what);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || cmd_valid || sweep_reads.size() > 0) begin
      @(negedge clk_core);
      sweep_drain();
      waited++;
      if (waited > 3000)
        fail($sformatf("%s: %0d command words and %0d read-back words outstanding", what, command_queue.size(), sweep_reads.size()));
    end
  endtask

  // SHOTS
  // The next trial's shots are sent once the writes are taken. They wait in
  // the queue behind the running shots, or for ARM_MARGIN when the tones
  // have gone idle first.
  function automatic void sweep_shots();
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      void'(push_word(header(8, tone_index / 2, tone_index % 2, sweep_context[tone_index], 25'h00001F)));
      void'(push_word({3'd0, 13'(SWEEP_EARLY), 3'd0, 13'(SWEEP_WINDOW)}));
      sweep_shots_seq = push_word(32'd1);
    end
  endfunction

  function automatic longint sweep_ready_abs();
    longint accept_abs;
    accept_abs = command_accept_abs[sweep_shots_seq % MAX_COMMANDS];
    if (accept_abs < 0)
      return abs_cycle + 1;
    if (accept_abs + ARM_MARGIN <= sweep_end_abs)
      return 0;
    return (accept_abs > sweep_end_abs ? accept_abs : sweep_end_abs) + ARM_MARGIN;
  endfunction

  // The frame goes on a sample that lane 0 captures in the same phase of
  // clk_core in every trial, so that the window's samples cross the FIFO with
  // the same latency and one cycle more of delay is one cycle more of offset.
  function automatic bit sweep_in_phase(int index);
    longint capture_ps;
    longint phase;
    capture_ps = lane_last_rise_ps[0] + longint'(index - lane_captured[0]) * lane_period_ps;
    phase = (capture_ps - core_first_rise_ps) % core_period_ps;
    return phase >= SWEEP_PHASE_PS && phase < SWEEP_PHASE_PS + lane_period_ps - core_period_ps;
  endfunction

  // A value word that the block holds off with cmd_ready low is recorded for
  // the cycle in which it was refused, which then needs no trial of its own.
  function automatic void sweep_watch_refusals();
    if (!cmd_valid || cmd_ready || command_seq_queue.size() == 0)
      return;
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
      if (sweep_delay[tone_index] >= 0 && command_seq_queue[0] == sweep_value_seq[tone_index] &&
          sweep_refusals[tone_index] < SWEEP_REFUSALS) begin
        sweep_refused_abs[tone_index][sweep_refusals[tone_index]] = abs_cycle + 1;
        sweep_refusals[tone_index]++;
      end
  endfunction

  // ONE TRIAL
  // Each tone that writes pushes its REG_WRITE sweep_delay cycles after the
  // capture of the anchor sample, SWEEP_ANCHOR samples ahead of the frame.
  task automatic sweep_trial();
    int anchor;
    int latest;
    int waited;
    bit writes;
    bit shots_sent;
    while (abs_cycle < sweep_ready_abs()) begin
      @(negedge clk_core);
      sweep_drain();
    end

    // Frame on every lane
    sweep_first = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_next[lane] > sweep_first)
        sweep_first = lane_next[lane];
    sweep_first += SWEEP_ANCHOR + 2;
    while (!sweep_in_phase(sweep_first))
      sweep_first++;
    anchor = sweep_first - SWEEP_ANCHOR;
    if (sweep_first + 200 >= MAX_SAMPLES)
      fail("bench: the run needs more lane samples than the bench holds");
    for (int lane = 0; lane < 4; lane++)
      lane_sample[lane][sweep_first][12] = 1'b1;

    // New values
    writes = 1'b0;
    latest = -1;
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      int draws;
      draws = 0;
      while (!sweep_draw(tone_index)) begin
        draws++;
        if (draws > 100)
          fail($sformatf("bench: no new value of %s can be told from the old one", sweep_slot(tone_index)));
      end
      sweep_expecting[tone_index] = 1'b1;
      sweep_seen[tone_index] = 1'b0;
      sweep_refusals[tone_index] = 0;
      writes |= sweep_delay[tone_index] >= 0;
      if (sweep_delay[tone_index] > latest)
        latest = sweep_delay[tone_index];
    end

    // Writes
    // In the sweep each header is followed at once by its value word. A
    // trial for a missed offset sends the header four cycles ahead, with a
    // gap before the value word, which is then taken in the same cycle as
    // in the sweep, so that a cycle in which the block refuses a header
    // cannot hide the offset behind it.
    wait (lane_captured[0] >= anchor);
    for (int cycle = -SWEEP_LEAD; cycle <= latest + 1; cycle++) begin
      @(negedge clk_core);
      sweep_drain();
      sweep_watch_refusals();
      for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
        if (sweep_delay[tone_index] < 0)
          continue;
        if (cycle == sweep_delay[tone_index] - (sweep_split ? SWEEP_LEAD : 0))
          void'(push_word(header(1, tone_index / 2, tone_index % 2, sweep_register[tone_index], 25'h0000FF)));
        if (cycle == sweep_delay[tone_index] + (sweep_split ? 1 : 0))
          sweep_value_seq[tone_index] = push_word(sweep_new[tone_index]);
      end
    end

    // Decisions
    shots_sent = !writes;
    waited = 0;
    while (1) begin
      bit done;
      @(negedge clk_core);
      sweep_drain();
      sweep_watch_refusals();
      done = command_queue.size() == 0 && !cmd_valid;
      if (done && !shots_sent) begin
        sweep_shots();
        shots_sent = 1'b1;
        done = 1'b0;
      end
      for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
        done &= sweep_seen[tone_index];
      if (done)
        break;
      waited++;
      if (waited > 1000)
        fail($sformatf("trial %0d: writes or decisions missing %0d cycles after the writes", sweep_trials, waited));
    end
    sweep_end_abs = 0;
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      sweep_check(tone_index);
      if (ts_to_abs(int'(sweep_word[tone_index][31:0])) > sweep_end_abs)
        sweep_end_abs = ts_to_abs(int'(sweep_word[tone_index][31:0]));
    end
    sweep_trials++;

    // Reads after the updates
    wait_cycles(SWEEP_SETTLE);
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
      sweep_reads_after(tone_index);
    sweep_wait_reads($sformatf("reads of trial %0d", sweep_trials));
  endtask

  // CHECKS
  function automatic void sweep_check(int tone_index);
    int lane;
    int register;
    int last;
    int offset;
    int taken;
    longint ts_abs;
    longint early_end_abs;
    logic [63:0] word;
    logic [63:0] expected [2];
    string where;
    lane = tone_index / 2;
    register = sweep_register[tone_index];
    last = sweep_first + SWEEP_WINDOW - 1;
    word = sweep_word[tone_index];
    ts_abs = ts_to_abs(int'(word[31:0]));
    if (!leaves_at(lane, last, ts_abs))
      fail($sformatf("tone %0d: decision %016h does not end at sample %0d, captured in cycle %0d, the window that starts at the frame",
                     tone_index, word, last, capture_abs[lane][last] - timebase_origin));

    // Offsets of the write and of its refusals
    early_end_abs = capture_abs[lane][sweep_first + SWEEP_EARLY - 1] + ts_abs - capture_abs[lane][last];
    if (sweep_delay[tone_index] >= 0) begin
      offset = int'(command_accept_abs[sweep_value_seq[tone_index] % MAX_COMMANDS] - early_end_abs);
      if (offset >= SWEEP_FIRST_OFFSET && offset <= SWEEP_LAST_OFFSET)
        sweep_taken[tone_index][offset - SWEEP_FIRST_OFFSET]++;
      for (int refusal = 0; refusal < sweep_refusals[tone_index]; refusal++) begin
        int refused;
        refused = int'(sweep_refused_abs[tone_index][refusal] - early_end_abs);
        if (refused >= SWEEP_FIRST_OFFSET && refused <= SWEEP_LAST_OFFSET)
          sweep_refused[tone_index][refused - SWEEP_FIRST_OFFSET]++;
      end
      where = $sformatf("%s written at offset %0d from the end of the early part, %0d to %0d", sweep_slot(tone_index), offset,
                        sweep_setting[tone_index][register], sweep_new[tone_index]);
    end else begin
      offset = SWEEP_LAST_OFFSET + 1000;
      where = $sformatf("%s at %0d, not written", sweep_slot(tone_index), sweep_setting[tone_index][register]);
    end
    sweep_offset[tone_index] = offset;

    // Decision word
    for (int candidate = 0; candidate < 2; candidate++)
      expected[candidate] = decision_word(tone_index, sweep_context[tone_index], sweep_candidate_triplet[tone_index][candidate],
                                          1'b0, 1'b0, sweep_candidate_projection[tone_index][candidate], word[31:0]);
    taken = word == expected[0] ? 0 : word == expected[1] ? 1 : -1;
    if (taken < 0)
      sweep_mismatch(tone_index, $sformatf("%s: expected %s with Pr = %0d%s, received %016h (%s with Pr = %0d)", where,
                                           sweep_candidate_triplet[tone_index][0] ? "triplet" : "singlet",
                                           sweep_candidate_projection[tone_index][0],
                                           expected[0] == expected[1] ? "" : $sformatf(" or %s with Pr = %0d",
                                             sweep_candidate_triplet[tone_index][1] ? "triplet" : "singlet",
                                             sweep_candidate_projection[tone_index][1]),
                                           word, word[51] ? "triplet" : "singlet", field16(word, 32)));
    else if (expected[0] != expected[1])
      sweep_seen_value(tone_index, offset, taken);
    sweep_expecting[tone_index] = 1'b0;
    sweep_setting[tone_index][register] = sweep_new[tone_index];
    model_dither[tone_index] = next_dither(model_dither[tone_index]);
  endfunction

  // The bin of the reported Pr holds the window's count, and the bin of the
  // other candidate nothing. Each ALPHA window moves the singlet centroid of
  // context 0 by one of the two steps, and the centroids are then written
  // back.
  function automatic void sweep_reads_after(int tone_index);
    int channel;
    int tone;
    int register;
    int read_bins [$];
    logic [63:0] word;
    channel = tone_index / 2;
    tone = tone_index % 2;
    register = sweep_register[tone_index];
    word = sweep_word[tone_index];
    if (register == 4) begin
      read_bins.push_back(histogram_bin(field16(word, 32)));
      for (int candidate = 0; candidate < 2; candidate++)
        if (histogram_bin(sweep_candidate_projection[tone_index][candidate]) != read_bins[0])
          read_bins.push_back(histogram_bin(sweep_candidate_projection[tone_index][candidate]));
      foreach (read_bins[index]) begin
        logic [63:0] expected;
        void'(push_word(header(7, channel, tone, (1 << 16) | read_bins[index], 25'h017F7F)));
        expected = readback_word(channel, tone, 7, read_bins[index], 0, index == 0 ? 32'd1 : 32'd0);
        sweep_expect(tone_index, expected, expected,
                     $sformatf("%s written at offset %0d, histogram bin %0d after Pr = %0d", sweep_slot(tone_index),
                               sweep_offset[tone_index], read_bins[index], field16(word, 32)));
      end
    end
    if (register == 2) begin
      string what;
      what = $sformatf("%s written at offset %0d, centroids after the update", sweep_slot(tone_index), sweep_offset[tone_index]);
      void'(push_word(header(6, channel, tone, 0, 25'h00001F)));
      for (int index = 0; index < 2; index++)
        sweep_expect(tone_index, readback_word(channel, tone, 6, 0, index, sweep_candidate_update[tone_index][0][32 * (1 - index) +: 32]),
                     readback_word(channel, tone, 6, 0, index, sweep_candidate_update[tone_index][1][32 * (1 - index) +: 32]), what);
      centroid_write(channel, tone, 0, sweep_centroids(tone_index), 1'b0);
    end
  endfunction

  // PLAN
  // The first trial gives each tone the difference between its delay and
  // its offset. The sweep then writes tone t 2t cycles after tone 0 and moves
  // the whole pattern one cycle a trial, so it starts 14 cycles early. An
  // offset at which a tone's write was neither taken nor refused is tried
  // again, with the delay corrected after each miss. A closing trial without
  // writes ends the run.
  int sweep_bias [8];
  int sweep_extra;
  int sweep_gap_target [8];
  int sweep_gap_attempts [8];
  int sweep_gap_correction [8];

  function automatic bit sweep_plan();
    int offset;
    int previous;
    bit writes;
    writes = 1'b0;
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
      writes |= sweep_delay[tone_index] >= 0;
    if (!writes)
      return 1'b0;
    if (sweep_trials == 1)
      for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
        sweep_bias[tone_index] = sweep_delay[tone_index] - sweep_offset[tone_index];

    // Sweep
    offset = SWEEP_FIRST_OFFSET - 14 + sweep_trials - 1;
    if (offset <= SWEEP_LAST_OFFSET) begin
      for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
        sweep_delay[tone_index] = offset + sweep_bias[0] + 2 * tone_index;
        if (sweep_delay[tone_index] < 0)
          fail($sformatf("bench: offset %0d needs the writes before the anchor sample", offset));
      end
      return 1'b1;
    end

    // Offsets missed, each tone at its first, in order of delay and far
    // enough apart that split writes do not interleave
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      int target;
      target = SWEEP_LAST_OFFSET + 1;
      for (offset = SWEEP_LAST_OFFSET; offset >= SWEEP_FIRST_OFFSET; offset--)
        if (sweep_taken[tone_index][offset - SWEEP_FIRST_OFFSET] == 0 && sweep_refused[tone_index][offset - SWEEP_FIRST_OFFSET] == 0)
          target = offset;
      if (target > SWEEP_LAST_OFFSET) begin
        sweep_delay[tone_index] = -1;
        continue;
      end
      if (target == sweep_gap_target[tone_index]) begin
        if (sweep_delay[tone_index] >= 0) begin
          sweep_gap_attempts[tone_index]++;
          sweep_gap_correction[tone_index] += target - sweep_offset[tone_index];
        end
      end else begin
        sweep_gap_target[tone_index] = target;
        sweep_gap_attempts[tone_index] = 0;
        sweep_gap_correction[tone_index] = 0;
      end
      if (sweep_gap_attempts[tone_index] >= SWEEP_ATTEMPTS || sweep_extra >= SWEEP_EXTRA_TRIALS)
        fail($sformatf("bench: the sweep never wrote %s at offset %0d", sweep_slot(tone_index), target));
      sweep_delay[tone_index] = target + sweep_bias[tone_index] + sweep_gap_correction[tone_index];
    end
    sweep_split = 1'b1;
    previous = -SWEEP_SPACING;
    while (1) begin
      int next;
      next = -1;
      for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
        if (sweep_delay[tone_index] >= previous + SWEEP_SPACING && (next < 0 || sweep_delay[tone_index] < sweep_delay[next]))
          next = tone_index;
      if (next < 0)
        break;
      previous = sweep_delay[next];
      sweep_delay[next] = -sweep_delay[next] - 100;
    end
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++)
      sweep_delay[tone_index] = sweep_delay[tone_index] <= -100 ? -sweep_delay[tone_index] - 100 : -1;
    if (previous >= 0)
      sweep_extra++;
    return 1'b1;
  endfunction

  // RUN
  task automatic run_register_sweep();
    logic [31:0] values [$];
    direct_mode = 1'b1;
    ready_mode = READY_ALWAYS;
    sweep_tones = 8;
    sweep_split = 1'b0;
    sweep_register = '{1, 3, 4, 1, 2, 1, 3, 2};
    sweep_trials = 0;
    sweep_extra = 0;
    sweep_end_abs = 0;
    sweep_mismatches = 0;
    for (int register = 0; register < 5; register++)
      sweep_mismatches_of[register] = 0;

    // Tones
    // Every entry of the table is {23170, 23170}. With PHASE_INC at 0 a tone
    // reads entry 0 alone, so only that entry is written, except for tone 5,
    // whose whole table keeps the command stream's timing for which the
    // retries reach every offset. Without it SUM_SHIFT of channel 3 tone 0 is
    // never written at offset 29, and the run fails.
    for (int entry = 0; entry < 256; entry++)
      values.push_back({16'sd23170, 16'sd23170});
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      int channel;
      int tone;
      int register;
      channel = tone_index / 2;
      tone = tone_index % 2;
      register = sweep_register[tone_index];
      sweep_context[tone_index] = register == 0 || register == 4 ? 1 : 0;
      sweep_setting[tone_index][0] = 32'd0;
      sweep_setting[tone_index][1] = register == 1 ? $urandom_range(0, 1023) : 256;
      sweep_setting[tone_index][2] = register == 2 ? $urandom_range(1, 255) : 0;
      sweep_setting[tone_index][3] = 8;
      sweep_setting[tone_index][4] = register == 4 ? $urandom_range(1, 6) : register == 0 ? 2 : 0;
      for (int index = 0; index < 5; index++)
        reg_write(channel, tone, index, sweep_setting[tone_index][index]);
      if (register == 0 || tone_index == 5) begin
        table_write(channel, tone, 0, values);
      end else begin
        logic [31:0] entry [$];
        entry.push_back(values[0]);
        table_write(channel, tone, 0, entry);
      end
      centroid_write(channel, tone, sweep_context[tone_index], sweep_centroids(tone_index), 1'b0);
      if (register == 4)
        hist_clear(channel, tone, 0, 128);
      sweep_delay[tone_index] = 40 + 2 * tone_index;
      sweep_gap_target[tone_index] = SWEEP_LAST_OFFSET + 1;
      sweep_new_last[tone_index] = SWEEP_FIRST_OFFSET - 1000;
      sweep_old_first[tone_index] = SWEEP_LAST_OFFSET + 1000;
      sweep_expecting[tone_index] = 1'b0;
      for (int offset = 0; offset < SWEEP_SPAN; offset++) begin
        sweep_taken[tone_index][offset] = 0;
        sweep_refused[tone_index][offset] = 0;
      end
    end

    // Positive samples keep the early sums large and x far from saturation
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < MAX_SAMPLES; index++)
        lane_sample[lane][index] = {1'b0, 12'($urandom_range(400, 1200))};
    wait_idle(4000, "setup");
    start_lanes();

    // Trials
    sweep_shots();
    do
      sweep_trial();
    while (sweep_plan());

    // Registers, centroids and histograms at the end
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      int channel;
      int tone;
      logic [63:0] expected;
      logic [63:0] centroids;
      channel = tone_index / 2;
      tone = tone_index % 2;
      void'(push_word(header(2, channel, tone, sweep_register[tone_index], 25'h0000FF)));
      expected = readback_word(channel, tone, 2, sweep_register[tone_index], 0, sweep_setting[tone_index][sweep_register[tone_index]]);
      sweep_expect(tone_index, expected, expected, $sformatf("%s read back at the end", sweep_slot(tone_index)));
      void'(push_word(header(6, channel, tone, sweep_context[tone_index], 25'h00001F)));
      centroids = sweep_centroids(tone_index);
      for (int index = 0; index < 2; index++) begin
        expected = readback_word(channel, tone, 6, sweep_context[tone_index], index, centroids[32 * (1 - index) +: 32]);
        sweep_expect(tone_index, expected, expected, $sformatf("centroids of %s at the end", sweep_slot(tone_index)));
      end
      if (sweep_register[tone_index] == 4) begin
        void'(push_word(header(7, channel, tone, (1 << 16) | (127 << 8), 25'h017F7F)));
        for (int bin = 0; bin < 128; bin++) begin
          expected = readback_word(channel, tone, 7, bin, bin, 32'd0);
          sweep_expect(tone_index, expected, expected, $sformatf("histogram of %s at the end", sweep_slot(tone_index)));
        end
      end
    end
    sweep_wait_reads("final reads");
    wait_cycles(100);
    sweep_drain();

    // Summary
    for (int tone_index = 0; tone_index < sweep_tones; tone_index++) begin
      string refused;
      string seen;
      refused = "";
      for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++)
        if (sweep_taken[tone_index][offset - SWEEP_FIRST_OFFSET] == 0)
          refused = {refused, $sformatf(" %0d", offset)};
      seen = "";
      if (sweep_new_last[tone_index] >= SWEEP_FIRST_OFFSET || sweep_old_first[tone_index] <= SWEEP_LAST_OFFSET)
        seen = $sformatf(", new value seen up to offset %0d and old value from offset %0d", sweep_new_last[tone_index],
                         sweep_old_first[tone_index]);
      $display("register_sweep: %s written at offsets %0d to %0d%s%s", sweep_slot(tone_index), SWEEP_FIRST_OFFSET,
               SWEEP_LAST_OFFSET, refused == "" ? "" : {", refused at", refused}, seen);
    end
    $display("register_sweep: %0d trials, %0d of them for offsets that the sweep missed", sweep_trials, sweep_extra);
    for (int register = 0; register < 5; register++)
      if (sweep_mismatches_of[register] > 0)
        $display("register_sweep: %0d wrong results for %s, the first: %s", sweep_mismatches_of[register],
                 register_name(register), sweep_first_mismatch[register]);
    if (sweep_mismatches > 0)
      fail($sformatf("%0d wrong results in %0d trials (TAIL_WEIGHT %0d, SUM_SHIFT %0d, PROJ_SHIFT %0d, ALPHA %0d, PHASE_INC %0d)",
                     sweep_mismatches, sweep_trials, sweep_mismatches_of[1], sweep_mismatches_of[3], sweep_mismatches_of[4],
                     sweep_mismatches_of[2], sweep_mismatches_of[0]));
  endtask
