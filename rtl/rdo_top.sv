// Top of the readout integrator: four channel partitions, command decoding and the result path.
module rdo_top
  import rdo_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst0_n,
  input  logic        lane_rst1_n,
  input  logic        lane_rst2_n,
  input  logic        lane_rst3_n,
  input  logic [11:0] lane_data0,
  input  logic [11:0] lane_data1,
  input  logic [11:0] lane_data2,
  input  logic [11:0] lane_data3,
  input  logic        lane_frame0,
  input  logic        lane_frame1,
  input  logic        lane_frame2,
  input  logic        lane_frame3,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic rst_n;

  // CORE RESET
  // The channels take the raw reset and synchronize it themselves.
  rdo_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  // CHANNEL SIGNALS
  logic [CHANNELS-1:0]              cfg_valid;
  logic [CHANNELS-1:0]              cfg_ready;
  logic                             cfg_write;
  logic [1:0]                       cfg_space;
  logic                             cfg_tone;
  logic [7:0]                       cfg_addr;
  logic                             cfg_clear;
  logic [63:0]                      cfg_wdata;
  logic [CHANNELS-1:0]              cfg_rvalid;
  logic [CHANNELS-1:0][31:0]        cfg_rdata;
  logic [CHANNELS-1:0]              shot_push;
  logic                             push_tone;
  logic [4:0]                       push_context;
  logic [12:0]                      push_window;
  logic [12:0]                      push_early;
  logic [15:0]                      push_repeat;
  logic [CHANNELS-1:0][TONES-1:0]   shot_queue_full;
  logic [CHANNELS-1:0]              shot_valid;
  logic [CHANNELS-1:0][1:0]         shot_ready;
  logic [CHANNELS-1:0]              shot_tone;
  logic [CHANNELS-1:0][4:0]         shot_context;
  logic [CHANNELS-1:0][12:0]        shot_window;
  logic [CHANNELS-1:0][12:0]        shot_early;
  logic [CHANNELS-1:0][15:0]        shot_repeat;
  logic [CHANNELS-1:0]              channel_res_valid;
  logic [CHANNELS-1:0]              channel_res_ready;
  logic [CHANNELS-1:0][63:0]        channel_res_data;
  logic [CHANNELS-1:0]              timebase_load;
  logic [CHANNELS-1:0][31:0]        timebase_value;
  logic                             decoder_valid;
  logic                             decoder_take;
  logic [63:0]                      decoder_data;
  logic                             merged_valid;
  logic [63:0]                      merged_data;
  logic                             merged_accept;
  logic                             buffer_full;
  logic [15:0]                      channel_scan_out;

  // COMMAND DECODER
  rdo_command_decoder u_command_decoder (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_space       (cfg_space),
    .cfg_tone        (cfg_tone),
    .cfg_addr        (cfg_addr),
    .cfg_clear       (cfg_clear),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .shot_push       (shot_push),
    .shot_tone       (push_tone),
    .shot_context    (push_context),
    .shot_window     (push_window),
    .shot_early      (push_early),
    .shot_repeat     (push_repeat),
    .shot_queue_full (shot_queue_full),
    .word_valid      (decoder_valid),
    .word_take       (decoder_take),
    .word_data       (decoder_data)
  );

  // TIMEBASE
  rdo_timebase u_timebase (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .timebase_load  (timebase_load),
    .timebase_value (timebase_value)
  );

  // RESULT PATH
  rdo_result_merge u_result_merge (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .channel_valid (channel_res_valid),
    .channel_ready (channel_res_ready),
    .channel_data  (channel_res_data),
    .decoder_valid (decoder_valid),
    .decoder_take  (decoder_take),
    .decoder_data  (decoder_data),
    .word_valid    (merged_valid),
    .word_data     (merged_data),
    .word_accept   (merged_accept),
    .full          (buffer_full)
  );

  rdo_result_buffer u_result_buffer (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .word_valid  (merged_valid),
    .word_data   (merged_data),
    .word_accept (merged_accept),
    .full        (buffer_full),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // SHOT SCHEDULERS

  rdo_shot_scheduler u_shot_scheduler0 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (shot_push[0]),
    .push_tone    (push_tone),
    .push_context (push_context),
    .push_window  (push_window),
    .push_early   (push_early),
    .push_repeat  (push_repeat),
    .queue_full   (shot_queue_full[0]),
    .shot_valid   (shot_valid[0]),
    .shot_ready   (shot_ready[0]),
    .shot_tone    (shot_tone[0]),
    .shot_context (shot_context[0]),
    .shot_window  (shot_window[0]),
    .shot_early   (shot_early[0]),
    .shot_repeat  (shot_repeat[0])
  );

  rdo_shot_scheduler u_shot_scheduler1 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (shot_push[1]),
    .push_tone    (push_tone),
    .push_context (push_context),
    .push_window  (push_window),
    .push_early   (push_early),
    .push_repeat  (push_repeat),
    .queue_full   (shot_queue_full[1]),
    .shot_valid   (shot_valid[1]),
    .shot_ready   (shot_ready[1]),
    .shot_tone    (shot_tone[1]),
    .shot_context (shot_context[1]),
    .shot_window  (shot_window[1]),
    .shot_early   (shot_early[1]),
    .shot_repeat  (shot_repeat[1])
  );

  rdo_shot_scheduler u_shot_scheduler2 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (shot_push[2]),
    .push_tone    (push_tone),
    .push_context (push_context),
    .push_window  (push_window),
    .push_early   (push_early),
    .push_repeat  (push_repeat),
    .queue_full   (shot_queue_full[2]),
    .shot_valid   (shot_valid[2]),
    .shot_ready   (shot_ready[2]),
    .shot_tone    (shot_tone[2]),
    .shot_context (shot_context[2]),
    .shot_window  (shot_window[2]),
    .shot_early   (shot_early[2]),
    .shot_repeat  (shot_repeat[2])
  );

  rdo_shot_scheduler u_shot_scheduler3 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (shot_push[3]),
    .push_tone    (push_tone),
    .push_context (push_context),
    .push_window  (push_window),
    .push_early   (push_early),
    .push_repeat  (push_repeat),
    .queue_full   (shot_queue_full[3]),
    .shot_valid   (shot_valid[3]),
    .shot_ready   (shot_ready[3]),
    .shot_tone    (shot_tone[3]),
    .shot_context (shot_context[3]),
    .shot_window  (shot_window[3]),
    .shot_early   (shot_early[3]),
    .shot_repeat  (shot_repeat[3])
  );

  // CHANNEL PARTITIONS
  // Lane N goes straight to u_channelN, and channel c owns scan chains 4c to 4c+3.

  rdo_channel u_channel0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_clk       (lane_clk0),
    .lane_rst_n     (lane_rst0_n),
    .lane_data      (lane_data0),
    .lane_frame     (lane_frame0),
    .channel_id     (2'd0),
    .cfg_valid      (cfg_valid[0]),
    .cfg_ready      (cfg_ready[0]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_tone       (cfg_tone),
    .cfg_addr       (cfg_addr),
    .cfg_clear      (cfg_clear),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .shot_valid     (shot_valid[0]),
    .shot_ready     (shot_ready[0]),
    .shot_tone      (shot_tone[0]),
    .shot_context   (shot_context[0]),
    .shot_window    (shot_window[0]),
    .shot_early     (shot_early[0]),
    .shot_repeat    (shot_repeat[0]),
    .res_valid      (channel_res_valid[0]),
    .res_ready      (channel_res_ready[0]),
    .res_data       (channel_res_data[0]),
    .timebase_load  (timebase_load[0]),
    .timebase_value (timebase_value[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (channel_scan_out[3:0])
  );

  rdo_channel u_channel1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_clk       (lane_clk1),
    .lane_rst_n     (lane_rst1_n),
    .lane_data      (lane_data1),
    .lane_frame     (lane_frame1),
    .channel_id     (2'd1),
    .cfg_valid      (cfg_valid[1]),
    .cfg_ready      (cfg_ready[1]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_tone       (cfg_tone),
    .cfg_addr       (cfg_addr),
    .cfg_clear      (cfg_clear),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .shot_valid     (shot_valid[1]),
    .shot_ready     (shot_ready[1]),
    .shot_tone      (shot_tone[1]),
    .shot_context   (shot_context[1]),
    .shot_window    (shot_window[1]),
    .shot_early     (shot_early[1]),
    .shot_repeat    (shot_repeat[1]),
    .res_valid      (channel_res_valid[1]),
    .res_ready      (channel_res_ready[1]),
    .res_data       (channel_res_data[1]),
    .timebase_load  (timebase_load[1]),
    .timebase_value (timebase_value[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (channel_scan_out[7:4])
  );

  rdo_channel u_channel2 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_clk       (lane_clk2),
    .lane_rst_n     (lane_rst2_n),
    .lane_data      (lane_data2),
    .lane_frame     (lane_frame2),
    .channel_id     (2'd2),
    .cfg_valid      (cfg_valid[2]),
    .cfg_ready      (cfg_ready[2]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_tone       (cfg_tone),
    .cfg_addr       (cfg_addr),
    .cfg_clear      (cfg_clear),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .shot_valid     (shot_valid[2]),
    .shot_ready     (shot_ready[2]),
    .shot_tone      (shot_tone[2]),
    .shot_context   (shot_context[2]),
    .shot_window    (shot_window[2]),
    .shot_early     (shot_early[2]),
    .shot_repeat    (shot_repeat[2]),
    .res_valid      (channel_res_valid[2]),
    .res_ready      (channel_res_ready[2]),
    .res_data       (channel_res_data[2]),
    .timebase_load  (timebase_load[2]),
    .timebase_value (timebase_value[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (channel_scan_out[11:8])
  );

  rdo_channel u_channel3 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lane_clk       (lane_clk3),
    .lane_rst_n     (lane_rst3_n),
    .lane_data      (lane_data3),
    .lane_frame     (lane_frame3),
    .channel_id     (2'd3),
    .cfg_valid      (cfg_valid[3]),
    .cfg_ready      (cfg_ready[3]),
    .cfg_write      (cfg_write),
    .cfg_space      (cfg_space),
    .cfg_tone       (cfg_tone),
    .cfg_addr       (cfg_addr),
    .cfg_clear      (cfg_clear),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .shot_valid     (shot_valid[3]),
    .shot_ready     (shot_ready[3]),
    .shot_tone      (shot_tone[3]),
    .shot_context   (shot_context[3]),
    .shot_window    (shot_window[3]),
    .shot_early     (shot_early[3]),
    .shot_repeat    (shot_repeat[3]),
    .res_valid      (channel_res_valid[3]),
    .res_ready      (channel_res_ready[3]),
    .res_data       (channel_res_data[3]),
    .timebase_load  (timebase_load[3]),
    .timebase_value (timebase_value[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (channel_scan_out[15:12])
  );

  // CHANNEL SCAN OUTPUTS
  // Held low outside test mode. The far channels' chains reach the west pins
  // over 3 mm of wire, which a functional cycle cannot carry.
  assign scan_out[15:0] = channel_scan_out & {16{test_mode}};

  // TOP SCAN CHAINS
  // The flow stitches the top's own four chains between scan_in[19:16] and
  // scan_out[19:16].
  assign scan_out[19:16] = 4'd0;

endmodule
