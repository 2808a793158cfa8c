// Capture flops of one lane, placed at the lane pins.
module rdo_lane_capture
  import rdo_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] lane_data,
  input  logic                   lane_frame,
  output logic [SAMPLE_BITS-1:0] sample,
  output logic                   frame
);

  always_ff @(posedge clk) begin
    sample <= lane_data;
    frame <= lane_frame;
  end

endmodule
