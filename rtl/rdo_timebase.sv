// Core-cycle count and the registered copies that align each channel.
module rdo_timebase
  import rdo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  output logic [CHANNELS-1:0]        timebase_load,
  output logic [CHANNELS-1:0][31:0]  timebase_value
);

  logic [31:0] count;

  // COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // CHANNEL COPIES
  // Each channel has its own register pair, placed at its pins. The value
  // lags the count by one cycle, and the channel's copy adds 4 on a load to
  // cover this lag and its own three register stages.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timebase_load[channel] <= 1'b0;
      end else begin
        timebase_load[channel] <= count[7:0] == 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      timebase_value[channel] <= count;
    end
  end

endmodule
