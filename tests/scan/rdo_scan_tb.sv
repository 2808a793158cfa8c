`timescale 1ns/10ps

module rdo_scan_tb;

`ifdef RDO_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 40.0;              // 25 MHz shift clock
  localparam int  EXTRA_CYCLES = 64;
  localparam int  LEAST_COMPARED = 64;

  // PORTS
  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef RDO_TOP
  rdo_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst0_n (1'b1),
    .lane_rst1_n (1'b1),
    .lane_rst2_n (1'b1),
    .lane_rst3_n (1'b1),
    .lane_data0  (12'd0),
    .lane_data1  (12'd0),
    .lane_data2  (12'd0),
    .lane_data3  (12'd0),
    .lane_frame0 (1'b0),
    .lane_frame1 (1'b0),
    .lane_frame2 (1'b0),
    .lane_frame3 (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (32'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  rdo_channel dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .lane_clk       (1'b0),
    .lane_rst_n     (1'b1),
    .lane_data      (12'd0),
    .lane_frame     (1'b0),
    .channel_id     (2'd0),
    .cfg_valid      (1'b0),
    .cfg_ready      (),
    .cfg_write      (1'b0),
    .cfg_space      (2'd0),
    .cfg_tone       (1'b0),
    .cfg_addr       (8'd0),
    .cfg_clear      (1'b0),
    .cfg_wdata      (64'd0),
    .cfg_rvalid     (),
    .cfg_rdata      (),
    .shot_valid     (1'b0),
    .shot_ready     (),
    .shot_tone      (1'b0),
    .shot_context   (5'd0),
    .shot_window    (13'd0),
    .shot_early     (13'd0),
    .shot_repeat    (16'd0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .timebase_load  (1'b0),
    .timebase_value (32'd0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no +length%0d given", chain, chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
  end

  // SHIFT
  // scan_in changes well after a rising edge, and scan_out is sampled just
  // before the next one, so the bit seen after t edges is the one sent at
  // cycle t - length.
  logic sent [];
  logic seen [];
  logic [31:0] lfsr [CHAINS];

  initial begin
    #1;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
        scan_in[chain] = lfsr[chain][0];
        sent[chain * cycles + cycle] = lfsr[chain][0];
      end
      #(PERIOD / 2 - 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
      end
      #1 clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end
    check();
    $finish;
  end

  // COMPARE
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain * cycles + cycle] !== sent[chain * cycles + cycle - delay]) count++;
    end
    return count;
  endfunction

  function automatic int first_mismatch(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain * cycles + cycle] !== sent[chain * cycles + cycle - delay]) return cycle;
    end
    return -1;
  endfunction

  task automatic check();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = mismatches(chain, length[chain]);
      int found = -1;
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d flops, pattern intact after exactly %0d cycles (%0d bits compared)",
                 chain, length[chain], length[chain], cycles - length[chain]);
        passed++;
        continue;
      end
      for (int delay = 0; delay <= cycles - LEAST_COMPARED; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          found = delay;
          break;
        end
      end
      if (found >= 0) begin
        $display("FAIL chain %0d: pattern intact after %0d cycles, expected %0d", chain, found, length[chain]);
      end else begin
        $display("FAIL chain %0d: no intact pattern at any length, %0d of %0d bits wrong at %0d (first at cycle %0d)",
                 chain, wrong, cycles - length[chain], length[chain], first_mismatch(chain, length[chain]));
      end
      failed++;
    end
    $display("rdo_scan_tb: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
