// Decision and aborted-shot words of the channel, queued towards the top.
module rdo_channel_result
  import rdo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [1:0]             channel_id,
  input  logic [31:0]            timebase,
  // decisions
  input  logic                   decision_valid,
  input  logic                   decision_tone,
  input  logic [4:0]             decision_context,
  input  logic                   decision_triplet,
  input  logic                   decision_table_flag,
  input  logic                   decision_skipped,
  input  logic [15:0]            decision_projection,
  input  logic [31:0]            decision_timestamp,
  // windows and aborted shots
  input  logic [TONES-1:0]       window_end,
  input  logic [TONES-1:0]       abort_start,
  input  logic [TONES-1:0]       abort_valid,
  input  logic [TONES-1:0]       abort_slot,
  input  logic [TONES-1:0]       abort_recorded,
  input  logic [TONES-1:0][4:0]  abort_context,
  input  logic [TONES-1:0][15:0] abort_count,
  output logic [TONES-1:0]       abort_taken,
  // port
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        aborted;
    logic        tone;
    logic [4:0]  context_id;
    logic        triplet;
    logic        table_flag;
    logic        skipped;
    logic [15:0] value;                   // Pr, or windows not completed
    logic [31:0] timestamp;
  } entry_t;

  // ABORT TIME
  // All shots ended by one lane reset carry the time at which the first of
  // them ended. Shots ended while earlier aborted words still wait stay in
  // their slots and take the second time.
  logic [31:0] abort_time;
  logic [31:0] slot_abort_time;
  logic        abort_time_clock;
  logic        slot_abort_time_clock;

  rdo_clock_gate u_abort_time_gate (
    .clk         (clk),
    .enable      (|abort_start && !(|abort_valid)),
    .test_enable (test_enable),
    .gated_clk   (abort_time_clock)
  );

  rdo_clock_gate u_slot_abort_time_gate (
    .clk         (clk),
    .enable      (|abort_start && |abort_valid && !(|abort_slot)),
    .test_enable (test_enable),
    .gated_clk   (slot_abort_time_clock)
  );

  always_ff @(posedge abort_time_clock) begin
    abort_time <= timebase;
  end

  always_ff @(posedge slot_abort_time_clock) begin
    slot_abort_time <= timebase;
  end

  // WINDOWS IN FLIGHT
  // An aborted word waits until every window whose last sample left the FIFO
  // before the lane reset has been decided, so it follows the decisions of its
  // shot. Windows of shots that start after the reset are not waited for.
  logic [2:0] windows_in_flight;
  logic [2:0] windows_ended;
  logic [2:0] abort_wait;

  always_comb begin
    windows_ended = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      windows_ended = windows_ended + 3'(window_end[tone]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_in_flight <= '0;
    end else begin
      windows_in_flight <= windows_in_flight + windows_ended - 3'(decision_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_wait <= '0;
    end else if (|abort_start) begin
      abort_wait <= windows_in_flight + windows_ended - 3'(decision_valid);
    end else if (decision_valid && abort_wait != '0) begin
      abort_wait <= abort_wait - 3'd1;
    end
  end

  // NEW ENTRY
  logic   abort_tone;
  logic   abort_take;
  logic   push;
  entry_t decision_entry;
  entry_t abort_entry;
  logic [3:0] count;

  assign abort_tone = TONES > 1 && !abort_valid[0];
  assign abort_take = |abort_valid && abort_wait == '0 && !decision_valid && !count[3];
  assign push = decision_valid || abort_take;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_abort_taken
    assign abort_taken[tone] = abort_take && abort_tone == 1'(tone);
  end

  assign decision_entry = '{
    aborted:    1'b0,
    tone:       decision_tone,
    context_id: decision_context,
    triplet:    decision_triplet,
    table_flag: decision_table_flag,
    skipped:    decision_skipped,
    value:      decision_projection,
    timestamp:  decision_timestamp
  };

  assign abort_entry = '{
    aborted:    1'b1,
    tone:       abort_tone,
    context_id: abort_context[abort_tone],
    triplet:    1'b0,
    table_flag: 1'b0,
    skipped:    1'b0,
    value:      abort_count[abort_tone],
    timestamp:  abort_recorded[abort_tone] ? abort_time : slot_abort_time
  };

  // QUEUE
  entry_t [DEPTH-1:0] storage;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       output_load;

  assign output_load = count != '0 && (!res_valid || res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(output_load);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage[entry] <= decision_valid ? decision_entry : abort_entry;
    end
  end

  // OUTPUT REGISTER
  entry_t head;
  logic   output_clock;

  assign head = storage[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= count != '0 || (res_valid && !res_ready);
    end
  end

  rdo_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= {
      head.aborted ? RES_ABORTED : RES_DECISION,
      channel_id,
      head.tone,
      head.context_id,
      head.triplet,
      head.table_flag,
      head.skipped,
      1'b0,
      head.value,
      head.timestamp
    };
  end

endmodule
