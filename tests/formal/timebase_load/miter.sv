module timebase_load_miter #(
  parameter bit RELEASE_SKEW = 1'b0
) (
  input logic clk,
  input logic rst_core_n,
  input logic top_late,
  input logic channel_late
);

  // RESET PIN
  // The pin is low at the first edge and stays low for at least five
  // clk_core cycles (32 ns) each time it falls. test_mode is 0 in use.
  logic       started = 1'b0;
  logic       pin_q = 1'b0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    pin_q <= rst_core_n;
    if (rst_core_n)
      low_cycles <= 3'd0;
    else if (low_cycles != 3'd5)
      low_cycles <= low_cycles + 3'd1;
  end

  always_comb begin
    if (!started)
      assume (!rst_core_n);
    if (!pin_q && low_cycles != 3'd5)
      assume (!rst_core_n);
  end

  // SYNCHRONIZER INPUTS
  // The pin is asynchronous and its release may reach the top's synchronizer
  // and the channel's on adjacent clk_core edges. With RELEASE_SKEW set, each
  // synchronizer can see the pin one cycle late, in any cycle.
  logic top_reset_n;
  logic channel_reset_n;

  assign top_reset_n = RELEASE_SKEW && top_late ? pin_q : rst_core_n;
  assign channel_reset_n = RELEASE_SKEW && channel_late ? pin_q : rst_core_n;

  // TOP
  logic                               rst_n;
  logic [rdo_pkg::CHANNELS-1:0]       timebase_load;
  logic [rdo_pkg::CHANNELS-1:0][31:0] timebase_value;

  rdo_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (top_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_n)
  );

  rdo_timebase u_timebase (
    .clk            (clk),
    .rst_n          (rst_n),
    .timebase_load  (timebase_load),
    .timebase_value (timebase_value)
  );

  // CHANNEL 1
  logic        core_rst_n;
  logic [31:0] gold_timebase;
  logic [31:0] gate_timebase;

  rdo_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (channel_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  rdo_timebase_copy gold (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .load     (timebase_load[1]),
    .value    (timebase_value[1]),
    .timebase (gold_timebase)
  );

  rdo_timebase_copy_mutant gate (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .load     (timebase_load[1]),
    .value    (timebase_value[1]),
    .timebase (gate_timebase)
  );

  // TIMESTAMP IN EVERY CYCLE
  always_comb begin
    assert (gold_timebase == gate_timebase);
  end

  // ORIGINAL AGAINST THE TOP
  // The top's count is the registered value plus one. The first load lands
  // at most four cycles after both synchronizers have released.
  logic [2:0] settled = 3'd0;      // cycles with both sides out of reset

  always_ff @(posedge clk) begin
    if (!(rst_n && core_rst_n))
      settled <= 3'd0;
    else if (settled != 3'd4)
      settled <= settled + 3'd1;
  end

  always_comb begin
    if (rst_n && core_rst_n && settled == 3'd4)
      assert (gold_timebase == timebase_value[1] + 32'd1);
  end

endmodule
