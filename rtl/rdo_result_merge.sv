// Round-robin merge of the channels' and the decoder's result words.
module rdo_result_merge
  import rdo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  // channel result ports
  input  logic [CHANNELS-1:0]        channel_valid,
  output logic [CHANNELS-1:0]        channel_ready,
  input  logic [CHANNELS-1:0][63:0]  channel_data,
  // command decoder
  input  logic                       decoder_valid,
  output logic                       decoder_take,
  input  logic [63:0]                decoder_data,
  // result buffer
  output logic                       word_valid,
  output logic [63:0]                word_data,
  input  logic                       word_accept,
  input  logic                       full
);

  localparam int SOURCES = CHANNELS + 1;   // the decoder is the last source

  logic [CHANNELS-1:0]              head_valid;
  logic [CHANNELS-1:0]              head_take;
  logic [CHANNELS-1:0][63:0]        head_data;
  logic [CHANNELS-1:0][31:0]        dropped;
  logic [CHANNELS-1:0]              status_due;   // dropped count is not zero
  logic [SOURCES-1:0][63:0]         source_word;
  logic [SOURCES-1:0]               requests;
  logic [SOURCES-1:0]               above_last;
  logic [SOURCES-1:0]               candidates;
  logic [SOURCES-1:0]               grant;
  logic [63:0]                      granted_word;
  logic                             merge_free;
  logic                             word_clk;

  // CHANNEL INPUTS AND DROP COUNTS
  // While the buffer is full, every channel word is dropped as it lands. A
  // channel with a count pending sends its dropped-words word ahead of its
  // next word.
  // The count's clock gate is enabled from registers alone, so the arbiter's
  // grant only selects the count's next value. A flag beside the count holds
  // dropped != 0, which keeps the 32-bit compare out of the arbiter.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic count_clk;

    rdo_input_stage #(
      .WIDTH (64)
    ) u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (channel_valid[channel]),
      .in_ready    (channel_ready[channel]),
      .in_data     (channel_data[channel]),
      .out_valid   (head_valid[channel]),
      .out_take    (head_take[channel]),
      .out_data    (head_data[channel])
    );

    assign requests[channel] = ~full & (head_valid[channel] | status_due[channel]);
    assign head_take[channel] = full ? head_valid[channel] : grant[channel] & ~status_due[channel];
    assign source_word[channel] = status_due[channel]
                                  ? {RES_DROPPED, 2'(channel), 26'd0, dropped[channel]}
                                  : head_data[channel];

    // The gate also opens in reset. A reset that is low from power-up has no
    // falling edge, so in simulation only a clock edge clears the count.
    rdo_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (full | status_due[channel] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped[channel] <= 32'd0;
        status_due[channel] <= 1'b0;
      end else if (full & head_valid[channel]) begin
        dropped[channel] <= dropped[channel] + 32'(dropped[channel] != 32'hffff_ffff);
        status_due[channel] <= 1'b1;
      end else if (grant[channel] & status_due[channel]) begin
        dropped[channel] <= 32'd0;
        status_due[channel] <= 1'b0;
      end
    end
  end

  assign requests[CHANNELS] = decoder_valid;
  assign source_word[CHANNELS] = decoder_data;
  assign decoder_take = grant[CHANNELS];

  // ARBITER
  // Sources above the last grant go first, then the rest, lowest index first.
  assign merge_free = ~word_valid | word_accept;
  assign candidates = |(requests & above_last) ? requests & above_last : requests;
  assign grant = merge_free ? candidates & (~candidates + SOURCES'(1)) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|grant) begin
      above_last <= ~(grant | (grant - SOURCES'(1)));
    end
  end

  always_comb begin
    granted_word = 64'd0;
    for (int source = 0; source < SOURCES; source++) begin
      granted_word = granted_word | (source_word[source] & {64{grant[source]}});
    end
  end

  // MERGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (word_valid & ~word_accept) | (|grant);
    end
  end

  rdo_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= granted_word;
  end

endmodule
