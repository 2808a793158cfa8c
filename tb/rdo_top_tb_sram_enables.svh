  // SRAM ENABLES THROUGH CORE RESETS
  // The monitor reaches each macro by its instance path, which the netlist
  // and mutation runs of sign-off do not keep, so it is built only with
  // RDO_SRAM_ENABLES. The result banks are counted but not checked, because
  // a core reset loses their contents anyway.
`ifdef RDO_SRAM_ENABLES
  localparam int SRAM_NCO = 0;
  localparam int SRAM_CENTROID = 1;
  localparam int SRAM_HISTOGRAM = 2;
  localparam int SRAM_RESULT = 3;
  localparam int SRAMS = 18;
  localparam int ENABLE_RESETS = 12;
  localparam int TARGET_WAIT_LIMIT = 400;     // core cycles

  bit         sram_watch_armed = 1'b0;
  longint     sram_rise_ps [SRAMS];
  logic [2:0] sram_enables [SRAMS];           // {A_MEN, A_WEN, A_REN}
  int         sram_kind_of [SRAMS];
  string      sram_name_of [SRAMS];
  int         sram_changes [SRAMS];
  string      sram_violation [SRAMS];         // first change off an edge
  int         violations;                     // of channel SRAMs
  int         result_changes_off_edge;
  int         caught_reads [4];               // SRAMs enabled for a read when a reset fell, by kind
  int         caught_writes [4];

  function automatic void sram_enables_changed(int index, logic [2:0] enables);
    longint now;
    string message;
    now = now_ps();
    if (sram_watch_armed) begin
      sram_changes[index]++;
      if (now != sram_rise_ps[index]) begin
        message = $sformatf("{A_MEN, A_WEN, A_REN} of %s went from %b to %b %0.3f ns after a rising edge of its A_CLK",
                            sram_name_of[index], sram_enables[index], enables, ps_to_ns(now - sram_rise_ps[index]));
        if (sram_kind_of[index] == SRAM_RESULT) begin
          result_changes_off_edge++;
        end else begin
          $display("sram_enables: %s", message);
          if (sram_violation[index] == "")
            sram_violation[index] = message;
          violations++;
        end
      end
    end
    sram_enables[index] = enables;
  endfunction

  // Names the given SRAM's change if it has one, else the first SRAM's.
  function automatic void check_violations(int index);
    string message;
    if (violations == 0)
      return;
    message = index >= 0 ? sram_violation[index] : "";
    for (int other = 0; other < SRAMS && message == ""; other++)
      message = sram_violation[other];
    fail($sformatf("%0d enable changes of channel SRAMs off an A_CLK edge, %s", violations, message));
  endfunction

`define RDO_WATCH_SRAM(index, kind, path) \
  initial begin \
    sram_kind_of[index] = kind; \
    sram_name_of[index] = `"path`"; \
  end \
  always @(posedge path.A_CLK) \
    sram_rise_ps[index] = now_ps(); \
  always @(path.A_MEN or path.A_WEN or path.A_REN) \
    sram_enables_changed(index, {path.A_MEN, path.A_WEN, path.A_REN});

  `RDO_WATCH_SRAM(0, SRAM_NCO, dut.u_channel0.g_tone[0].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(1, SRAM_NCO, dut.u_channel0.g_tone[1].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(2, SRAM_CENTROID, dut.u_channel0.u_decision.u_centroid_ram.u_macro)
  `RDO_WATCH_SRAM(3, SRAM_HISTOGRAM, dut.u_channel0.u_histogram.u_histogram_ram.u_macro)
  `RDO_WATCH_SRAM(4, SRAM_NCO, dut.u_channel1.g_tone[0].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(5, SRAM_NCO, dut.u_channel1.g_tone[1].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(6, SRAM_CENTROID, dut.u_channel1.u_decision.u_centroid_ram.u_macro)
  `RDO_WATCH_SRAM(7, SRAM_HISTOGRAM, dut.u_channel1.u_histogram.u_histogram_ram.u_macro)
  `RDO_WATCH_SRAM(8, SRAM_NCO, dut.u_channel2.g_tone[0].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(9, SRAM_NCO, dut.u_channel2.g_tone[1].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(10, SRAM_CENTROID, dut.u_channel2.u_decision.u_centroid_ram.u_macro)
  `RDO_WATCH_SRAM(11, SRAM_HISTOGRAM, dut.u_channel2.u_histogram.u_histogram_ram.u_macro)
  `RDO_WATCH_SRAM(12, SRAM_NCO, dut.u_channel3.g_tone[0].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(13, SRAM_NCO, dut.u_channel3.g_tone[1].u_nco.u_nco_table.u_macro)
  `RDO_WATCH_SRAM(14, SRAM_CENTROID, dut.u_channel3.u_decision.u_centroid_ram.u_macro)
  `RDO_WATCH_SRAM(15, SRAM_HISTOGRAM, dut.u_channel3.u_histogram.u_histogram_ram.u_macro)
  `RDO_WATCH_SRAM(16, SRAM_RESULT, dut.u_result_buffer.u_result_bank0.u_macro)
  `RDO_WATCH_SRAM(17, SRAM_RESULT, dut.u_result_buffer.u_result_bank1.u_macro)

`undef RDO_WATCH_SRAM

  function automatic string sram_kind_name(int kind);
    case (kind)
      SRAM_NCO: return "NCO table";
      SRAM_CENTROID: return "centroid";
      SRAM_HISTOGRAM: return "histogram";
      default: return "result bank";
    endcase
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Waits for a rising edge after which an SRAM of the kind is enabled for a
  // write (or a read), then lets the core reset fall offset_ps after that
  // edge, inside the access.
  task automatic core_reset_in_access(int kind, bit write, longint offset_ps);
    int waited;
    int found;
    longint edge_ps;
    real length;
    int candidates [$];
    waited = 0;
    while (candidates.size() == 0) begin
      @(posedge clk_core);
      edge_ps = now_ps();
      #0.01;
      for (int index = 0; index < SRAMS; index++)
        if (sram_kind_of[index] == kind && sram_enables[index][2] && sram_enables[index][write ? 1 : 0])
          candidates.push_back(index);
      waited++;
      if (candidates.size() == 0 && waited > TARGET_WAIT_LIMIT)
        fail($sformatf("no %s %s in %0d cycles", sram_kind_name(kind), access_name(write), TARGET_WAIT_LIMIT));
    end
    found = candidates[$urandom_range(candidates.size() - 1)];
    #(ps_to_ns(edge_ps + offset_ps - now_ps()));

    for (int index = 0; index < SRAMS; index++)
      if (sram_enables[index][2]) begin
        if (sram_enables[index][1])
          caught_writes[sram_kind_of[index]]++;
        else
          caught_reads[sram_kind_of[index]]++;
      end
    $display("sram_enables: core reset falls %0.3f ns after the edge, %0.3f ns before the next, in the %s %s of %s",
             ps_to_ns(offset_ps), ps_to_ns(core_period_ps - offset_ps), sram_kind_name(kind), access_name(write),
             sram_name_of[found]);
    rst_core_n = 1'b0;
    model_core_reset();
    command_flush = 1'b1;
    #0.1;
    check_violations(found);

    // Minimum length, stretched until the release meets no clock edge
    length = 31.9;
    while (!release_is_clean(now_ps() + longint'(length * 1000.0), 4'hF))
      length += 0.2;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic run_sram_enables();
    // res_ready is high for 6 cycles in 16, below the decision rate, so
    // words back up into the result banks.
    ready_mode = READY_PATTERN;
    ready_low_cycles = 10;
    ready_high_cycles = 6;
    for (int kind = 0; kind < 4; kind++) begin
      caught_reads[kind] = 0;
      caught_writes[kind] = 0;
    end
    violations = 0;
    result_changes_off_edge = 0;
    for (int index = 0; index < SRAMS; index++) begin
      sram_changes[index] = 0;
      sram_violation[index] = "";
      if (sram_name_of[index] == "")
        fail($sformatf("bench: SRAM %0d has no monitor", index));
    end
    sram_watch_armed = 1'b1;

    configure_all(1'b1);
    for (int lane = 0; lane < 4; lane++)
      fill_lane(lane, 0, 16);
    wait_idle(3000, "tables");
    start_lanes();

    // Each reset falls in an access of one kind, 0.2 ns before the edge that
    // ends it or at a random place in the cycle.
    for (int iteration = 0; iteration < ENABLE_RESETS; iteration++) begin
      int kind;
      longint offset_ps;
      configure_all(1'b0, 1'b0);
      load_contexts(0, 4);
      wait_idle(2000, $sformatf("setup before reset %0d", iteration));
      for (int tone_index = 0; tone_index < 8; tone_index++)
        void'(shot(tone_index / 2, tone_index % 2, $urandom_range(0, 3), 16, random_early(16), $urandom_range(6, 10), 1'b0));
      wait_cycles($urandom_range(30, 80));

      kind = iteration % 3 == 0 ? SRAM_CENTROID : iteration % 3 == 1 ? SRAM_HISTOGRAM : SRAM_NCO;
      offset_ps = iteration / 3 % 2 == 0 ? core_period_ps - 200 : longint'($urandom_range(int'(core_period_ps) - 150, 150));
      core_reset_in_access(kind, kind != SRAM_NCO, offset_ps);
      wait_cycles(60);
      check_violations(-1);
    end

    // Traffic after the last reset
    configure_all(1'b0, 1'b0);
    load_contexts(0, 4);
    for (int tone_index = 0; tone_index < 8; tone_index++)
      void'(shot(tone_index / 2, tone_index % 2, tone_index % 4, 16, random_early(16), 4, 1'b0));
    wait_idle(2000, "shots after the last reset");
    wait_cycles(40);
    for (int tone_index = 0; tone_index < 8; tone_index++)
      centroid_read(tone_index / 2, tone_index % 2, tone_index % 4, 1'b0);
    wait_idle(2000, "final reads");

    // Every channel SRAM seen, and each kind of access cut
    check_violations(-1);
    for (int index = 0; index < SRAMS; index++)
      if (sram_kind_of[index] != SRAM_RESULT && sram_changes[index] == 0)
        fail($sformatf("%s never changed its enables", sram_name_of[index]));
    if (caught_writes[SRAM_CENTROID] == 0 || caught_writes[SRAM_HISTOGRAM] == 0 || caught_reads[SRAM_NCO] == 0)
      fail("the resets missed a centroid write, a histogram write or an NCO table read");
    $display("sram_enables: %0d resets cut %0d NCO table reads, %0d centroid writes, %0d centroid reads, %0d histogram writes, %0d histogram reads and %0d result bank accesses",
             ENABLE_RESETS, caught_reads[SRAM_NCO], caught_writes[SRAM_CENTROID], caught_reads[SRAM_CENTROID],
             caught_writes[SRAM_HISTOGRAM], caught_reads[SRAM_HISTOGRAM],
             caught_reads[SRAM_RESULT] + caught_writes[SRAM_RESULT]);
    $display("sram_enables: result banks, %0d enable changes of %0d off an A_CLK edge (not checked)", result_changes_off_edge,
             sram_changes[16] + sram_changes[17]);
  endtask
`else
  task automatic run_sram_enables();
    fail("sram_enables needs RDO_SRAM_ENABLES, without which it has no monitor on the SRAMs");
  endtask
`endif
