module lane_fifo_full_harness
  import rdo_pkg::*;
#(
  parameter bit LANE_NO_FASTER = 1'b1,
  parameter bit CHECK_FULL = 1'b1,
  parameter bit CHECK_OVERWRITE = 1'b0
) (
  input  logic                 core_toggle,
  input  logic                 lane_toggle,
  input  logic                 rst_core_n,
  input  logic                 lane_rst_n,
  input  logic                 table_hold,
  input  logic [SAMPLE_BITS:0] write_data
);

  logic       clk;
  logic       lane_clk;
  logic       core_rst_n;
  logic       lane_side_rst_n;
  logic       half_full;
  logic [4:0] unread;               // entries written and not yet popped

  lane_fifo_full_step u_step (
    .lane_no_faster (LANE_NO_FASTER),
    .core_toggle    (core_toggle),
    .lane_toggle    (lane_toggle),
    .rst_core_n     (rst_core_n),
    .lane_rst_n     (lane_rst_n),
    .clk            (clk),
    .lane_clk       (lane_clk)
  );

  // CHANNEL WIRING
  rdo_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (core_rst_n)
  );

  rdo_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .reset_in_n  (lane_rst_n && rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (lane_side_rst_n)
  );

  rdo_lane_fifo dut (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_side_rst_n),
    .write_data    (write_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (1'b0),
    .hold          (table_hold && !half_full),
    .lane_in_reset (),
    .pop           (),
    .pop_possible  (),
    .half_full     (half_full),
    .read_data     ()
  );

  // PROPERTIES
  assign unread = 5'(dut.write_binary - dut.read_binary);

  always_comb begin
    if (CHECK_FULL) begin
      assert (!dut.full);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    always_comb begin
      if (CHECK_OVERWRITE && dut.g_entry[entry].u_entry_gate.enable && dut.write_binary[3:0] == 4'(entry)) begin
        assert (unread != 5'd16);
      end
    end
  end

endmodule
