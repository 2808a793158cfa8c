// Clocks and reset pins of the proof on the solver's global step.
module lane_fifo_full_step #(
  parameter RESET_EDGES = 4
) (
  input  wire lane_no_faster,     // the lane clock is no faster than clk_core
  input  wire core_toggle,
  input  wire lane_toggle,
  input  wire rst_core_n,
  input  wire lane_rst_n,
  output reg  clk,
  output reg  lane_clk
);

  (* gclk *) reg step;
  reg       first_step;
  reg       last_clk;
  reg       last_lane_clk;
  reg       last_rst_core_n;
  reg       last_lane_rst_n;
  reg       core_edge_since_lane;      // clk has risen since the last rising edge of lane_clk
  reg [2:0] core_edges_in_core_reset;
  reg [2:0] lane_edges_in_core_reset;
  reg [2:0] core_edges_in_lane_reset;
  reg [2:0] lane_edges_in_lane_reset;

  wire core_rise = clk && !last_clk;
  wire lane_rise = lane_clk && !last_lane_clk;

  initial begin
    clk = 1'b0;
    lane_clk = 1'b0;
    first_step = 1'b1;
    last_clk = 1'b0;
    last_lane_clk = 1'b0;
    last_rst_core_n = 1'b0;
    last_lane_rst_n = 1'b0;
    core_edge_since_lane = 1'b0;
    core_edges_in_core_reset = 3'd0;
    lane_edges_in_core_reset = 3'd0;
    core_edges_in_lane_reset = 3'd0;
    lane_edges_in_lane_reset = 3'd0;
  end

  always @(posedge step) begin
    clk <= clk ^ core_toggle;
    lane_clk <= lane_clk ^ lane_toggle;
    first_step <= 1'b0;
    last_clk <= clk;
    last_lane_clk <= lane_clk;
    last_rst_core_n <= rst_core_n;
    last_lane_rst_n <= lane_rst_n;
    core_edge_since_lane <= !lane_rise && (core_edge_since_lane || core_rise);
  end

  // EDGES INSIDE EACH RESET
  // An edge counts only when the pin was also low in the step before, so
  // that every register sees the reset on both sides of it.
  always @(posedge step) begin
    if (rst_core_n) begin
      core_edges_in_core_reset <= 3'd0;
      lane_edges_in_core_reset <= 3'd0;
    end else begin
      if (core_rise && !last_rst_core_n && core_edges_in_core_reset != 3'd7)
        core_edges_in_core_reset <= core_edges_in_core_reset + 3'd1;
      if (lane_rise && !last_rst_core_n && lane_edges_in_core_reset != 3'd7)
        lane_edges_in_core_reset <= lane_edges_in_core_reset + 3'd1;
    end
    if (lane_rst_n) begin
      core_edges_in_lane_reset <= 3'd0;
      lane_edges_in_lane_reset <= 3'd0;
    end else begin
      if (core_rise && !last_lane_rst_n && core_edges_in_lane_reset != 3'd7)
        core_edges_in_lane_reset <= core_edges_in_lane_reset + 3'd1;
      if (lane_rise && !last_lane_rst_n && lane_edges_in_lane_reset != 3'd7)
        lane_edges_in_lane_reset <= lane_edges_in_lane_reset + 3'd1;
    end
  end

  always @* begin
    // POWER-UP
    if (first_step)
      assume (!rst_core_n);

    // RESET LENGTH
    if (rst_core_n && !last_rst_core_n && !first_step)
      assume (core_edges_in_core_reset >= RESET_EDGES && lane_edges_in_core_reset >= RESET_EDGES);
    if (lane_rst_n && !last_lane_rst_n && !first_step)
      assume (core_edges_in_lane_reset >= RESET_EDGES && lane_edges_in_lane_reset >= RESET_EDGES);

    // ONE CLOCK PER STEP
    // Edges of the two clocks never share a step. Their order stands for
    // either outcome of a synchronizer sampling a bit as it changes.
    assume (core_toggle != lane_toggle);

    // CLOCK RATIO
    if (lane_no_faster && lane_rise)
      assume (core_edge_since_lane || core_rise);
  end

endmodule
