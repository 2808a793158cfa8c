`timescale 1ns/100fs

// Four-state check of a one-tone build (TONES = 1) through one shot.
// Stimulus and expected words come from the interface specification
// (Command packets, Tone registers, Signal processing, Result words, Latency
// and throughput); every command names tone 0, as that specification asks of
// a one-tone build. After the core reset, res_valid and cmd_ready must be
// known in every cycle, res_data whenever res_valid is high, and the words
// must be the shot's decision, a histogram read-back and a centroid read-back.
module rdo_xcheck_one_tone_tb;

  // CLOCKS AND RESETS
  // Reset edges are placed at least 0.6 ns from every rising clock edge, so
  // no release races a clock in a zero-delay simulation.
  localparam real CORE_PERIOD = 7.1428;
  localparam real CORE_PHASE = 2.0;
  localparam real LANE_PERIOD = 8.0;
  localparam real RESET_LENGTH = 32.0;       // minimum of rst_core_n and lane_rstN_n in functional mode
  localparam real RESET_START = 61.45;
  localparam int  SHOT_WAIT = 40;            // core cycles from the SHOT's last word to the frame bit
  localparam int  DECISION_LIMIT = 400;      // core cycles from the frame bit to the decision word
  localparam int  TAIL_CYCLES = 200;         // cycles watched after the last word
  localparam int  HANDSHAKE_LIMIT = 600;     // a 128-bin HIST_CLEAR holds later commands
  localparam real WATCHDOG = 60000.0;

  real lane_phase [4] = '{0.7, 2.9, 4.6, 6.3};

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [11:0] lane0_data;
  logic        lane0_frame;
  logic [11:0] idle_data;
  logic        cmd_valid;
  wire         cmd_ready;
  logic [31:0] cmd_data;
  wire         res_valid;
  logic        res_ready;
  wire  [63:0] res_data;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  rdo_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst0_n (lane_rst_n[0]),
    .lane_rst1_n (lane_rst_n[1]),
    .lane_rst2_n (lane_rst_n[2]),
    .lane_rst3_n (lane_rst_n[3]),
    .lane_data0  (lane0_data),
    .lane_data1  (idle_data),
    .lane_data2  (idle_data),
    .lane_data3  (idle_data),
    .lane_frame0 (lane0_frame),
    .lane_frame1 (1'b0),
    .lane_frame2 (1'b0),
    .lane_frame3 (1'b0),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATORS
  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #(lane_phase[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 2.0);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // SAMPLED CHECKS
  localparam int RESET_CMD_READY = 0;
  localparam int RESET_RES_VALID = 1;
  localparam int KNOWN_CMD_READY = 2;
  localparam int KNOWN_RES_VALID = 3;
  localparam int KNOWN_RES_DATA = 4;
  localparam int TALLIES = 5;

  int    samples [TALLIES];
  int    bad [TALLIES];
  real   first_time [TALLIES];
  string first_value [TALLIES];

  task automatic count(input int tally, input bit ok, input string value);
    samples[tally]++;
    if (!ok) begin
      if (bad[tally] == 0) begin
        first_time[tally] = $realtime;
        first_value[tally] = value;
      end
      bad[tally]++;
    end
  endtask

  task automatic report_tally(input int tally, input string name, input string what);
    if (samples[tally] == 0)
      report(1'b0, name, "never sampled");
    else if (bad[tally] == 0)
      report(1'b1, name, $sformatf("%s in all %0d samples", what, samples[tally]));
    else
      report(1'b0, name, $sformatf("%0d of %0d samples failed, first at %0.3f ns (%s)",
                                   bad[tally], samples[tally], first_time[tally], first_value[tally]));
  endtask

  // MONITOR AND TIMEBASE
  // edges counts the rising edges of clk_core with rst_core_n high since the
  // release. The timebase reads 0 in the cycle that begins on the second of
  // them, so a cycle that begins on edge k reads k - 2.
  localparam int IDLE = 0;
  localparam int IN_RESET = 1;
  localparam int RUNNING = 2;

  int phase = IDLE;
  int edges = 0;
  int running_cycles = 0;

  always @(posedge clk_core) begin
    if (phase == RUNNING)
      edges++;
  end

  // Words, each with the timebase of the first cycle in which it was valid.
  logic [63:0] words [$];
  int          word_cycle [$];
  bit          word_waiting = 1'b0;
  int          waiting_since;

  always @(negedge clk_core) begin
    if (phase == IN_RESET) begin
      count(RESET_CMD_READY, cmd_ready === 1'b0, $sformatf("cmd_ready=%b", cmd_ready));
      count(RESET_RES_VALID, res_valid === 1'b0, $sformatf("res_valid=%b", res_valid));
    end
    if (phase == RUNNING) begin
      running_cycles++;
      count(KNOWN_CMD_READY, !$isunknown(cmd_ready), $sformatf("cmd_ready=%b", cmd_ready));
      count(KNOWN_RES_VALID, !$isunknown(res_valid), $sformatf("res_valid=%b", res_valid));
      if (res_valid === 1'b1) begin
        count(KNOWN_RES_DATA, !$isunknown(res_data), $sformatf("res_data=%h", res_data));
        if (!word_waiting) begin
          word_waiting = 1'b1;
          waiting_since = edges - 2;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (phase == RUNNING && res_valid === 1'b1 && res_ready === 1'b1) begin
      words.push_back(res_data);
      word_cycle.push_back(waiting_since);
      word_waiting = 1'b0;
    end
  end

  // COMMANDS
  int    command_words = 0;
  int    command_failures = 0;
  string command_first_failure = "";

  task automatic send_word(input logic [31:0] word);
    int waited;

    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_data = word;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    command_words++;
    if (cmd_ready !== 1'b1) begin
      if (command_failures == 0)
        command_first_failure = $sformatf(", first %h (cmd_ready=%b)", word, cmd_ready);
      command_failures++;
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
    cmd_data = 'x;
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [24:0] operands);
    return {opcode, 2'd0, 1'b0, operands};     // channel 0, tone 0
  endfunction

  function automatic logic [63:0] readback(input logic [3:0] opcode, input logic [7:0] item,
                                           input logic [7:0] index, input logic [31:0] data);
    return {4'h4, 2'd0, 1'b0, opcode, 5'd0, item, index, data};
  endfunction

  task automatic expect_word(input int index, input logic [63:0] expected, input string name);
    if (index >= words.size())
      report(1'b0, name, $sformatf("no word %0d at the result port (%0d arrived)", index, words.size()));
    else if ($isunknown(words[index]))
      report(1'b0, name, $sformatf("word %0d has unknown bits: %h", index, words[index]));
    else
      report(words[index] === expected, name,
             $sformatf("word %0d is %h, expected %h", index, words[index], expected));
  endtask

  // THE SHOT
  // PHASE_INC = 0 keeps the phase at 0, so every sample reads table entry 0,
  // quadrant 0: cos = 256 and sin = 0 give I = (100 * 256 + 128) >>> 8 = 100
  // and Q = 0. A 16-sample window with no early part sums x = (1600, 0) with
  // TAIL_WEIGHT = 0 and SUM_SHIFT = 0. Centroids S = (0, 0) and T = (1000, 0)
  // give n = s = (1000, 0), b = 1,000,000 and P = 2 * 1,600,000 - b =
  // 2,200,000 > 0: triplet, Pr = 2,200,000 >>> 8 = 8593, bin 8593 >>> 9 + 64
  // = 80. ALPHA = 0 freezes the centroids. The decision word is valid 16
  // cycles after the window's last sample leaves the FIFO, so its timestamp
  // is the timebase of that cycle less 16.
  localparam logic [4:0]  CONTEXT = 5'd5;
  localparam logic [11:0] SAMPLE = 12'd100;
  localparam int          WINDOW = 16;
  localparam logic [31:0] TABLE_ENTRY = {16'sd0, 16'sd256};
  localparam logic [31:0] SINGLET = {16'sd0, 16'sd0};
  localparam logic [31:0] TRIPLET = {16'sd1000, 16'sd0};
  localparam logic [15:0] PR = 16'd8593;
  localparam logic [7:0]  BIN = 8'd80;
  localparam int          LATENCY = 16;

  int frame_cycle;

  initial begin
    rst_core_n = 1'b1;
    lane_rst_n = 4'hf;
    lane0_data = 'x;
    lane0_frame = 1'b0;
    idle_data = 'x;
    cmd_valid = 1'b0;
    cmd_data = 'x;
    res_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // RESET
    #(RESET_START);
    rst_core_n = 1'b0;
    lane_rst_n = 4'h0;
    #0.5;
    phase = IN_RESET;
    #(RESET_LENGTH - 0.5);
    rst_core_n = 1'b1;
    lane_rst_n = 4'hf;
    phase = RUNNING;

    // SET-UP OF CHANNEL 0, TONE 0
    repeat (20) @(posedge clk_core);
    send_word(header(4'h1, 25'h00));            // PHASE_INC
    send_word(32'd0);
    send_word(header(4'h1, 25'h01));            // TAIL_WEIGHT
    send_word(32'd0);
    send_word(header(4'h1, 25'h02));            // ALPHA
    send_word(32'd0);
    send_word(header(4'h1, 25'h03));            // SUM_SHIFT
    send_word(32'd0);
    send_word(header(4'h1, 25'h04));            // PROJ_SHIFT
    send_word(32'd8);
    send_word(header(4'h3, 25'h0000));          // TABLE_WRITE, entry 0, one entry
    send_word(TABLE_ENTRY);
    send_word(header(4'h5, 25'(CONTEXT)));      // CENTROID_WRITE
    send_word(SINGLET);
    send_word(TRIPLET);
    send_word(header(4'h9, 25'h7f00));          // HIST_CLEAR, bins 0 to 127

    // SHOT: window 16, early 0, repeat 1
    send_word(header(4'h8, 25'(CONTEXT)));
    send_word({3'd0, 13'd0, 3'd0, 13'(WINDOW)});
    send_word(32'd1);
    repeat (SHOT_WAIT) @(posedge clk_core);

    // SAMPLES: the frame bit with the first, then the rest of the window and
    // four more; unknown before and after.
    @(negedge lane_clk[0]);
    frame_cycle = edges;
    lane0_frame = 1'b1;
    lane0_data = SAMPLE;
    @(negedge lane_clk[0]);
    lane0_frame = 1'b0;
    repeat (WINDOW + 3) @(negedge lane_clk[0]);
    lane0_data = 'x;

    // DECISION, THEN THE READS
    while (words.size() < 1 && edges - frame_cycle < DECISION_LIMIT)
      @(posedge clk_core);
    send_word(header(4'h7, 25'(BIN)));          // HIST_READ of bin 80 alone
    send_word(header(4'h6, 25'(CONTEXT)));      // CENTROID_READ
    while (words.size() < 4 && edges - frame_cycle < 2 * DECISION_LIMIT)
      @(posedge clk_core);
    repeat (TAIL_CYCLES) @(posedge clk_core);

    // REPORT
    report_tally(RESET_CMD_READY, "reset cmd_ready", "low");
    report_tally(RESET_RES_VALID, "reset res_valid", "low");
    report_tally(KNOWN_CMD_READY, "known cmd_ready", "known");
    report_tally(KNOWN_RES_VALID, "known res_valid", "known");
    report_tally(KNOWN_RES_DATA, "known res_data", "known while res_valid");
    report(command_failures == 0, "command handshake",
           $sformatf("%0d of %0d command words not taken in %0d cycles%s",
                     command_failures, command_words, HANDSHAKE_LIMIT, command_first_failure));
    if (words.size() >= 1)
      expect_word(0, {4'h1, 2'd0, 1'b0, CONTEXT, 1'b1, 1'b0, 1'b0, 1'b0, PR,
                      32'(word_cycle[0] - LATENCY)}, "decision word");
    else
      report(1'b0, "decision word", "no word at the result port");
    expect_word(1, readback(4'h7, BIN, 8'd0, 32'd1), "histogram bin 80 read-back");
    expect_word(2, readback(4'h6, 8'(CONTEXT), 8'd0, SINGLET), "singlet read-back");
    expect_word(3, readback(4'h6, 8'(CONTEXT), 8'd1, TRIPLET), "triplet read-back");
    report(words.size() == 4, "result word count", $sformatf("%0d words, expected 4", words.size()));

    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    report(1'b0, "watchdog", $sformatf("run still going at %0.1f ns", WATCHDOG));
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
