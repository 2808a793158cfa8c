// Armed and active shot of one tone, and the window position of each sample.
module rdo_shot_control
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // shot port
  input  logic        shot_load,          // the descriptor at the port arms this tone
  input  logic [4:0]  shot_context,
  input  logic [12:0] shot_window,
  input  logic [12:0] shot_early,
  input  logic [15:0] shot_repeat,
  input  logic        hold_shots,
  output logic        shot_ready,
  output logic        shot_settled,       // no shot of this tone can still be on its way
  // samples
  input  logic        lane_in_reset,
  input  logic        pop,
  input  logic        frame,
  input  logic        pop_possible,
  input  logic        table_pending,
  output logic        read_needed,        // the next sample may need the table
  output logic        phase_clear,
  output logic        sample_taken,
  output logic        sample_first,
  output logic        sample_early,
  output logic        sample_part_end,
  output logic        sample_flag,
  output logic        window_end,
  output logic [4:0]  window_context,
  // aborted shots
  input  logic        record_allowed,     // the shots that a lane reset ends can move to a record bank
  input  logic [1:0]  record_bank,
  input  logic [1:0]  take_bank,          // oldest bank that holds a record of either tone
  output logic        abort_start,
  output logic        abort_valid,
  output logic        abort_slot,         // an aborted word is held in a shot slot
  output logic [ABORT_BANKS-1:0] abort_banked,
  output logic [4:0]  abort_context,
  output logic [15:0] abort_count,
  input  logic        abort_taken
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,                              // loaded, waiting for a frame bit
    RUNNING,
    ABORTING                              // aborted word not yet taken
  } active_state_t;

  typedef enum logic [1:0] {
    EMPTY,
    ARMED,
    ARMED_ABORTING
  } armed_state_t;

  // The state registers keep their encoding, so that the netlist's registers
  // pair with the RTL's: recoded, the two tones' slots, whose transitions read
  // each other's aborted words, left sign-off's RTL comparison unable to pair
  // the result unit's abort-wait counter.
  (* fsm_encoding = "none" *) active_state_t active_state;
  (* fsm_encoding = "none" *) armed_state_t  armed_state;

  // ARMED SLOT
  logic [4:0]  armed_context;
  logic [12:0] armed_window;
  logic [12:0] armed_early;
  logic [15:0] armed_repeat;
  logic        armed_clock;

  rdo_clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (shot_load),
    .test_enable (test_enable),
    .gated_clk   (armed_clock)
  );

  always_ff @(posedge armed_clock) begin
    armed_context <= shot_context;
    armed_window <= shot_window;
    armed_early <= shot_early;
    armed_repeat <= shot_repeat;
  end

  // SHOT EVENTS
  logic        running;
  logic        waiting;
  logic        reset_seen;
  logic        reset_start;
  logic        start;
  logic        part_end;
  logic        shot_end;
  logic        abort_active;
  logic        abort_armed;
  logic        record;
  logic        record_taken;
  logic        take_recorded;
  logic        promote;
  logic        active_taken;
  logic        armed_taken;
  logic        early_part;
  logic        first;
  logic [12:0] count;
  logic [15:0] remaining;

  assign running = active_state == RUNNING;
  assign waiting = active_state == WAITING;
  assign start = waiting && pop && frame;
  assign sample_taken = pop && (running || start);
  assign part_end = count == '0;
  assign window_end = sample_taken && !early_part && part_end;
  assign shot_end = window_end && remaining == 16'd1;
  // A lane reset ends the shots that are active or armed when its status
  // arrives. Shots loaded while the lane is in reset wait for its end. The
  // ended shots move to a record bank and free their slots at once, so that
  // queued shots are armed before the lane leaves reset. With every bank in
  // use, they stay in their slots instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= lane_in_reset;
    end
  end

  assign reset_start = lane_in_reset && !reset_seen;
  assign abort_active = reset_start && (running || waiting);
  assign abort_armed = reset_start && armed_state == ARMED;
  assign record = record_allowed;
  assign promote = armed_state == ARMED && !lane_in_reset && (active_state == IDLE || shot_end);
  assign record_taken = abort_taken && take_recorded;
  assign active_taken = abort_taken && !record_taken && active_state == ABORTING;
  assign armed_taken = abort_taken && !record_taken && active_state != ABORTING && armed_state == ARMED_ABORTING;

  // SLOT STATES
  logic armed_free_next;

  assign armed_free_next = !shot_load &&
                           (armed_state == EMPTY || promote || armed_taken || (abort_armed && record));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_state <= IDLE;
      armed_state <= EMPTY;
      shot_ready <= 1'b0;
    end else begin
      if (abort_active) begin
        active_state <= record ? IDLE : ABORTING;
      end else if (promote) begin
        active_state <= WAITING;
      end else if (shot_end || active_taken) begin
        active_state <= IDLE;
      end else if (start) begin
        active_state <= RUNNING;
      end

      if (shot_load) begin
        armed_state <= ARMED;
      end else if (abort_armed) begin
        armed_state <= record ? EMPTY : ARMED_ABORTING;
      end else if (promote || armed_taken) begin
        armed_state <= EMPTY;
      end

      shot_ready <= armed_free_next && !hold_shots;
    end
  end

  // ACTIVE SHOT
  logic [4:0]  active_context;
  logic        has_early;
  logic [12:0] first_reload;              // length of a window's first part, less one
  logic [12:0] late_reload;               // length of the late part, less one
  logic        armed_has_early;
  logic [12:0] armed_first_reload;
  logic        active_clock;

  assign armed_has_early = armed_early != '0;
  assign armed_first_reload = armed_has_early ? armed_early - 13'd1 : armed_window - 13'd1;

  rdo_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_context <= armed_context;
    has_early <= armed_has_early;
    first_reload <= armed_first_reload;
    late_reload <= armed_window - armed_early - 13'd1;
  end

  // WINDOW POSITION
  logic position_clock;
  logic remaining_clock;

  // Both gates below also open in reset. A reset that is low from power-up has
  // no falling edge, so in simulation only a clock edge clears these registers.
  rdo_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (promote || sample_taken || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      early_part <= 1'b0;
      first <= 1'b0;
    end else if (promote) begin
      count <= armed_first_reload;
      early_part <= armed_has_early;
      first <= 1'b1;
    end else if (!part_end) begin
      count <= count - 13'd1;
      first <= 1'b0;
    end else if (early_part) begin
      count <= late_reload;
      early_part <= 1'b0;
      first <= 1'b0;
    end else begin
      count <= first_reload;
      early_part <= has_early;
      first <= 1'b1;
    end
  end

  rdo_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (promote || window_end || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (remaining_clock)
  );

  always_ff @(posedge remaining_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (promote) begin
      remaining <= armed_repeat;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // ABORT RECORDS
  logic [ABORT_BANKS-1:0]       active_recorded;
  logic [ABORT_BANKS-1:0]       armed_recorded;
  logic [ABORT_BANKS-1:0][4:0]  active_record_context;
  logic [ABORT_BANKS-1:0][15:0] active_record_count;
  logic [ABORT_BANKS-1:0][4:0]  armed_record_context;
  logic [ABORT_BANKS-1:0][15:0] armed_record_count;

  for (genvar bank = 0; bank < ABORT_BANKS; bank++) begin : g_bank
    logic record_here;
    logic taken_here;
    logic active_flag;
    logic armed_flag;
    logic [4:0]  active_saved_context;
    logic [15:0] active_saved_count;
    logic [4:0]  armed_saved_context;
    logic [15:0] armed_saved_count;
    logic record_clock;

    assign record_here = reset_start && record && record_bank == 2'(bank);
    assign taken_here = record_taken && take_bank == 2'(bank);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_flag <= 1'b0;
        armed_flag <= 1'b0;
      end else if (record_here) begin
        active_flag <= abort_active;
        armed_flag <= abort_armed;
      end else if (taken_here) begin
        if (active_flag) begin
          active_flag <= 1'b0;
        end else begin
          armed_flag <= 1'b0;
        end
      end
    end

    rdo_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_here),
      .test_enable (test_enable),
      .gated_clk   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      active_saved_context <= active_context;
      active_saved_count <= remaining;
      armed_saved_context <= armed_context;
      armed_saved_count <= armed_repeat;
    end

    assign active_recorded[bank] = active_flag;
    assign armed_recorded[bank] = armed_flag;
    assign active_record_context[bank] = active_saved_context;
    assign active_record_count[bank] = active_saved_count;
    assign armed_record_context[bank] = armed_saved_context;
    assign armed_record_count[bank] = armed_saved_count;
  end

  // Records of the bank that the result unit takes from
  logic        take_active;
  logic        take_armed;
  logic [4:0]  take_active_context;
  logic [15:0] take_active_count;
  logic [4:0]  take_armed_context;
  logic [15:0] take_armed_count;

  always_comb begin
    take_active = 1'b0;
    take_armed = 1'b0;
    take_active_context = '0;
    take_active_count = '0;
    take_armed_context = '0;
    take_armed_count = '0;
    for (int bank = 0; bank < ABORT_BANKS; bank++) begin
      if (take_bank == 2'(bank)) begin
        take_active = active_recorded[bank];
        take_armed = armed_recorded[bank];
        take_active_context = active_record_context[bank];
        take_active_count = active_record_count[bank];
        take_armed_context = armed_record_context[bank];
        take_armed_count = armed_record_count[bank];
      end
    end
  end

  assign take_recorded = take_active || take_armed;

  // SETTLING AFTER A LANE RESET
  // The top offers a queued shot within five cycles of shot_ready, so a tone
  // whose shot_ready has stood for eight cycles without a load has no shot on
  // its way.
  logic [2:0] ready_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_age <= '0;
    end else if (!shot_ready || shot_load) begin
      ready_age <= '0;
    end else if (ready_age != 3'd7) begin
      ready_age <= ready_age + 3'd1;
    end
  end

  assign shot_settled = armed_state == ARMED || running || waiting || ready_age == 3'd7;

  // TABLE WRITE FLAG
  logic flag_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
    end else if (sample_taken && first) begin
      flag_seen <= table_pending;
    end else begin
      flag_seen <= flag_seen || table_pending;
    end
  end

  // OUTPUTS
  // The table is also read after the last sample of a shot and for an armed
  // shot behind a running one. These reads only delay a table write, and they
  // keep the shot end and promotion out of the table address path.
  assign read_needed = pop_possible && (running || waiting || armed_state == ARMED);
  assign phase_clear = shot_end || abort_active;
  assign sample_first = first;
  assign sample_early = early_part;
  assign sample_part_end = part_end;
  assign sample_flag = flag_seen || table_pending;
  assign window_context = active_context;
  assign abort_start = abort_active || abort_armed;
  assign abort_slot = active_state == ABORTING || armed_state == ARMED_ABORTING;
  assign abort_banked = active_recorded | armed_recorded;
  assign abort_valid = |abort_banked || abort_slot;

  always_comb begin
    if (take_active) begin
      abort_context = take_active_context;
      abort_count = take_active_count;
    end else if (take_armed) begin
      abort_context = take_armed_context;
      abort_count = take_armed_count;
    end else if (active_state == ABORTING) begin
      abort_context = active_context;
      abort_count = remaining;
    end else begin
      abort_context = armed_context;
      abort_count = armed_repeat;
    end
  end

endmodule
