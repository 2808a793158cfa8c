// Shot queues of one channel, offered to the channel one shot at a time.
module rdo_shot_scheduler
  import rdo_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  // from the command decoder
  input  logic               push,
  input  logic               push_tone,
  input  logic [4:0]         push_context,
  input  logic [12:0]        push_window,
  input  logic [12:0]        push_early,
  input  logic [15:0]        push_repeat,
  output logic [TONES-1:0]   queue_full,
  // channel shot port
  output logic               shot_valid,
  input  logic [1:0]         shot_ready,
  output logic               shot_tone,
  output logic [4:0]         shot_context,
  output logic [12:0]        shot_window,
  output logic [12:0]        shot_early,
  output logic [15:0]        shot_repeat
);

  localparam int SHOT_BITS = 47;

  logic [TONES-1:0][SHOT_QUEUE_DEPTH-1:0][SHOT_BITS-1:0] entry;
  logic [TONES-1:0][2:0] head;
  logic [TONES-1:0][2:0] tail;
  logic [TONES-1:0]      queue_empty;
  logic [TONES-1:0]      ready_seen;
  logic [TONES-1:0]      eligible;
  logic                  checking;
  logic                  start;
  logic                  start_tone;
  logic                  taken;
  logic                  offer_clk;

  // QUEUES
  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    assign queue_empty[tone] = head[tone] == tail[tone];
    assign queue_full[tone] = (head[tone][2] != tail[tone][2]) & (head[tone][1:0] == tail[tone][1:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[tone] <= 3'd0;
        tail[tone] <= 3'd0;
      end else begin
        if (push & (push_tone == tone)) begin
          tail[tone] <= tail[tone] + 3'd1;
        end
        if (taken & (shot_tone == tone)) begin
          head[tone] <= head[tone] + 3'd1;
        end
      end
    end

    for (genvar slot = 0; slot < SHOT_QUEUE_DEPTH; slot++) begin : g_slot
      logic entry_clk;

      rdo_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (push_tone == tone) & (tail[tone][1:0] == slot)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[tone][slot] <= {push_context, push_window, push_early, push_repeat};
      end
    end
  end

  // OFFER
  // shot_valid is high for one cycle per offer. The next cycle sees the
  // registered shot_ready of the offer cycle and pops the shot only if the
  // channel took it, otherwise the shot is offered again later.
  assign eligible = ~queue_empty & ready_seen & {TONES{~shot_valid & ~checking}};
  assign start = |eligible;

  // Tone 1 is offered when it alone is eligible, or when both are and tone 0
  // had the last offer. With one tone there is no tone 1 to read.
  if (TONES > 1) begin : g_two_tones
    assign start_tone = eligible[1] & (~eligible[0] | ~shot_tone);
  end else begin : g_one_tone
    assign start_tone = 1'b0;
  end
  assign taken = checking & ready_seen[shot_tone];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      shot_valid <= 1'b0;
      checking <= 1'b0;
      shot_tone <= 1'b0;
    end else begin
      ready_seen <= shot_ready;
      shot_valid <= start;
      checking <= shot_valid;
      if (start) begin
        shot_tone <= start_tone;
      end
    end
  end

  rdo_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    {shot_context, shot_window, shot_early, shot_repeat} <= entry[start_tone][head[start_tone][1:0]];
  end

endmodule
