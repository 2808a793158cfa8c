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
  input  logic [TONES-1:0][ABORT_BANKS-1:0] abort_banked,
  input  logic [TONES-1:0][4:0]  abort_context,
  input  logic [TONES-1:0][15:0] abort_count,
  output logic [TONES-1:0]       abort_taken,
  output logic                   record_allowed,
  output logic [1:0]             record_bank,
  output logic [1:0]             take_bank,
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

  // RECORD BANKS
  // The shots ended by one lane reset go to one bank of records, and the banks
  // fill in turn. A bank is free once every record in it has been taken. The
  // oldest bank in use is the first one in use after the next to fill.
  logic [ABORT_BANKS-1:0] bank_busy;
  logic                   any_banked;

  always_comb begin
    bank_busy = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      bank_busy = bank_busy | abort_banked[tone];
    end
  end

  assign any_banked = |bank_busy;

  always_comb begin
    record_allowed = !(|abort_slot);
    for (int bank = 0; bank < ABORT_BANKS; bank++) begin
      if (record_bank == 2'(bank) && bank_busy[bank]) begin
        record_allowed = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_bank <= '0;
    end else if (|abort_start && record_allowed) begin
      record_bank <= record_bank == 2'(ABORT_BANKS - 1) ? 2'd0 : record_bank + 2'd1;
    end
  end

  always_comb begin
    take_bank = record_bank;
    for (int step = ABORT_BANKS - 1; step >= 0; step--) begin
      for (int bank = 0; bank < ABORT_BANKS; bank++) begin
        if (bank_busy[bank] && bank == (int'(record_bank) + step) % ABORT_BANKS) begin
          take_bank = 2'(bank);
        end
      end
    end
  end

  // ABORT TIME
  // All shots ended by one lane reset carry the time at which the first of
  // them ended, kept with their bank. Shots left in their slots take the slot
  // time.
  logic [ABORT_BANKS-1:0][31:0] bank_time;
  logic [31:0] slot_abort_time;
  logic [31:0] take_time;
  logic        slot_abort_time_clock;

  for (genvar bank = 0; bank < ABORT_BANKS; bank++) begin : g_bank_time
    logic [31:0] saved_time;
    logic        time_clock;

    rdo_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (|abort_start && record_allowed && record_bank == 2'(bank)),
      .test_enable (test_enable),
      .gated_clk   (time_clock)
    );

    always_ff @(posedge time_clock) begin
      saved_time <= timebase;
    end

    assign bank_time[bank] = saved_time;
  end

  rdo_clock_gate u_slot_abort_time_gate (
    .clk         (clk),
    .enable      (|abort_start && !record_allowed && !(|abort_slot)),
    .test_enable (test_enable),
    .gated_clk   (slot_abort_time_clock)
  );

  always_ff @(posedge slot_abort_time_clock) begin
    slot_abort_time <= timebase;
  end

  always_comb begin
    take_time = slot_abort_time;
    for (int bank = 0; bank < ABORT_BANKS; bank++) begin
      if (any_banked && take_bank == 2'(bank)) begin
        take_time = bank_time[bank];
      end
    end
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

  // Records are taken bank by bank, tone 0 first within a bank, and slots
  // only once every bank is empty.
  logic [TONES-1:0] abort_here;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_abort_here
    always_comb begin
      abort_here[tone] = abort_slot[tone];
      if (any_banked) begin
        abort_here[tone] = 1'b0;
        for (int bank = 0; bank < ABORT_BANKS; bank++) begin
          if (take_bank == 2'(bank)) begin
            abort_here[tone] = abort_banked[tone][bank];
          end
        end
      end
    end
  end

  assign abort_tone = TONES > 1 && !abort_here[0];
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
    timestamp:  take_time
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
