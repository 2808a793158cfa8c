`timescale 1ns/100fs

module rdo_xcheck_tb;

  // CLOCKS AND RESETS
  // Reset edges are placed at least 0.6 ns from every rising clock edge, so
  // no release races a clock in a zero-delay simulation.
  localparam real CORE_PERIOD = 7.1428;
  localparam real CORE_PHASE = 2.0;
  localparam real LANE_PERIOD = 8.0;
  localparam real RESET_LENGTH = 32.0;        // minimum of rst_core_n and lane_rstN_n in functional mode
  localparam real RESET_START = 61.45;
  localparam real LANE_RESET_START = 1500.25;  // lane 0 alone, while the core runs
  localparam int  WATCH_CYCLES = 400;
  localparam int  HANDSHAKE_LIMIT = 64;
  localparam real WATCHDOG = 20000.0;

  real lane_phase [4] = '{0.7, 2.9, 4.6, 6.3};

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [11:0] lane_data;
  logic        lane_frame;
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
    .lane_data0  (lane_data),
    .lane_data1  (lane_data),
    .lane_data2  (lane_data),
    .lane_data3  (lane_data),
    .lane_frame0 (lane_frame),
    .lane_frame1 (lane_frame),
    .lane_frame2 (lane_frame),
    .lane_frame3 (lane_frame),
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

  // PARTITION PORTS
  // Read by port name, which the RTL and the netlists share.
  wire [3:0] channel_cfg_valid = {dut.u_channel3.cfg_valid, dut.u_channel2.cfg_valid,
                                  dut.u_channel1.cfg_valid, dut.u_channel0.cfg_valid};
  wire [3:0] channel_cfg_ready = {dut.u_channel3.cfg_ready, dut.u_channel2.cfg_ready,
                                  dut.u_channel1.cfg_ready, dut.u_channel0.cfg_ready};
  wire [3:0] channel_cfg_rvalid = {dut.u_channel3.cfg_rvalid, dut.u_channel2.cfg_rvalid,
                                   dut.u_channel1.cfg_rvalid, dut.u_channel0.cfg_rvalid};
  wire [3:0] channel_shot_valid = {dut.u_channel3.shot_valid, dut.u_channel2.shot_valid,
                                   dut.u_channel1.shot_valid, dut.u_channel0.shot_valid};
  wire [7:0] channel_shot_ready = {dut.u_channel3.shot_ready, dut.u_channel2.shot_ready,
                                   dut.u_channel1.shot_ready, dut.u_channel0.shot_ready};
  wire [3:0] channel_res_valid = {dut.u_channel3.res_valid, dut.u_channel2.res_valid,
                                  dut.u_channel1.res_valid, dut.u_channel0.res_valid};
  wire [3:0] channel_res_ready = {dut.u_channel3.res_ready, dut.u_channel2.res_ready,
                                  dut.u_channel1.res_ready, dut.u_channel0.res_ready};
  wire [3:0] channel_timebase_load = {dut.u_channel3.timebase_load, dut.u_channel2.timebase_load,
                                      dut.u_channel1.timebase_load, dut.u_channel0.timebase_load};
  wire [31:0] channel_cfg_rdata [4];
  wire [63:0] channel_res_data [4];

  assign channel_cfg_rdata[0] = dut.u_channel0.cfg_rdata;
  assign channel_cfg_rdata[1] = dut.u_channel1.cfg_rdata;
  assign channel_cfg_rdata[2] = dut.u_channel2.cfg_rdata;
  assign channel_cfg_rdata[3] = dut.u_channel3.cfg_rdata;
  assign channel_res_data[0] = dut.u_channel0.res_data;
  assign channel_res_data[1] = dut.u_channel1.res_data;
  assign channel_res_data[2] = dut.u_channel2.res_data;
  assign channel_res_data[3] = dut.u_channel3.res_data;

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
  localparam int KNOWN_CHANNEL = 5;         // one tally per channel from here
  localparam int TALLIES = KNOWN_CHANNEL + 4;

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

  // MONITOR
  // scan_out is not checked, because it carries only the last flop of each
  // chain and is read only in shift.
  localparam int IDLE = 0;
  localparam int IN_RESET = 1;
  localparam int RUNNING = 2;

  int phase = IDLE;
  int running_cycles = 0;

  always @(negedge clk_core) begin
    if (phase == IN_RESET) begin
      count(RESET_CMD_READY, cmd_ready === 1'b0, $sformatf("cmd_ready=%b", cmd_ready));
      count(RESET_RES_VALID, res_valid === 1'b0, $sformatf("res_valid=%b", res_valid));
    end

    if (phase == RUNNING) begin
      running_cycles++;
      count(KNOWN_CMD_READY, !$isunknown(cmd_ready), $sformatf("cmd_ready=%b", cmd_ready));
      count(KNOWN_RES_VALID, !$isunknown(res_valid), $sformatf("res_valid=%b", res_valid));
      if (res_valid === 1'b1)
        count(KNOWN_RES_DATA, !$isunknown(res_data), $sformatf("res_data=%h", res_data));

      for (int channel = 0; channel < 4; channel++) begin
        logic [8:0] handshake;
        bit         ok;

        handshake = {channel_cfg_valid[channel], channel_cfg_ready[channel],
                     channel_cfg_rvalid[channel], channel_shot_valid[channel],
                     channel_shot_ready[2*channel +: 2], channel_res_valid[channel],
                     channel_res_ready[channel], channel_timebase_load[channel]};
        ok = !$isunknown(handshake);
        if (channel_cfg_rvalid[channel] === 1'b1 && $isunknown(channel_cfg_rdata[channel]))
          ok = 1'b0;
        if (channel_res_valid[channel] === 1'b1 && $isunknown(channel_res_data[channel]))
          ok = 1'b0;
        count(KNOWN_CHANNEL + channel, ok,
              $sformatf("cfg_valid,cfg_ready,cfg_rvalid,shot_valid,shot_ready[1:0],res_valid,res_ready,timebase_load=%b",
                        handshake));
      end
    end
  end

  // RESULT WORDS
  logic [63:0] words [$];

  always @(posedge clk_core) begin
    if (phase == RUNNING && res_valid === 1'b1 && res_ready === 1'b1)
      words.push_back(res_data);
  end

  // COMMANDS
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
    if (cmd_ready !== 1'b1) begin
      if (command_failures == 0)
        command_first_failure = $sformatf(", first %h (cmd_ready=%b)", word, cmd_ready);
      command_failures++;
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
    cmd_data = 'x;
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int channel,
                                         input int tone, input logic [24:0] operands);
    return {opcode, 2'(channel), 1'(tone), operands};
  endfunction

  function automatic logic [63:0] readback(input int channel, input int tone,
                                           input logic [7:0] register, input logic [31:0] data);
    return {4'h4, 2'(channel), 1'(tone), 4'h2, 5'd0, register, 8'd0, data};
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

  // STIMULUS
  // Inputs that the block may ignore are left unknown on purpose: command data
  // while cmd_valid is low, lane samples outside any window, and scan_in in
  // functional mode.
  localparam logic [31:0] PHASE_VALUE = 32'h89ab_cdef;
  localparam logic [31:0] BAD_HEADER = 32'hf800_0015;   // opcode 0xf, channel 2, tone 0

  initial begin
    rst_core_n = 1'b1;
    lane_rst_n = 4'hf;
    lane_data = 'x;
    lane_frame = 1'b0;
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

    // COMMANDS
    repeat (20) @(posedge clk_core);
    send_word(header(4'h1, 0, 0, 25'h00));
    send_word(PHASE_VALUE);
    send_word(header(4'h2, 0, 0, 25'h00));
    send_word(header(4'h2, 3, 1, 25'h02));
    send_word(BAD_HEADER);
    repeat (60) @(posedge clk_core);

    // LANE 0 RESET ALONE
    if ($realtime < LANE_RESET_START)
      #(LANE_RESET_START - $realtime);
    lane_rst_n[0] = 1'b0;
    #(RESET_LENGTH);
    lane_rst_n[0] = 1'b1;

    wait (running_cycles >= WATCH_CYCLES);
    @(posedge clk_core);

    // REPORT
    report_tally(RESET_CMD_READY, "reset cmd_ready", "low");
    report_tally(RESET_RES_VALID, "reset res_valid", "low");
    report_tally(KNOWN_CMD_READY, "known cmd_ready", "known");
    report_tally(KNOWN_RES_VALID, "known res_valid", "known");
    report_tally(KNOWN_RES_DATA, "known res_data", "known while res_valid");
    for (int channel = 0; channel < 4; channel++)
      report_tally(KNOWN_CHANNEL + channel, $sformatf("known u_channel%0d ports", channel), "known");
    report(command_failures == 0, "command handshake",
           $sformatf("%0d of 5 command words not taken in %0d cycles%s",
                     command_failures, HANDSHAKE_LIMIT, command_first_failure));
    expect_word(0, readback(0, 0, 8'h00, PHASE_VALUE), "read-back PHASE_INC channel 0 tone 0");
    expect_word(1, readback(3, 1, 8'h02, 32'd0), "read-back ALPHA channel 3 tone 1 after reset");
    expect_word(2, {4'h3, 2'd2, 1'b0, BAD_HEADER[4:0], 4'd3, 16'd0, BAD_HEADER}, "rejected opcode 0xf");
    report(words.size() == 3, "result word count", $sformatf("%0d words, expected 3", words.size()));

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
