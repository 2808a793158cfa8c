// Command packet decoder: configuration requests, shots and its own result words.
module rdo_command_decoder
  import rdo_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  // command stream
  input  logic                                cmd_valid,
  output logic                                cmd_ready,
  input  logic [31:0]                         cmd_data,
  // channel configuration ports, one request register for all channels
  output logic [CHANNELS-1:0]                 cfg_valid,
  input  logic [CHANNELS-1:0]                 cfg_ready,
  output logic                                cfg_write,
  output logic [1:0]                          cfg_space,
  output logic                                cfg_tone,
  output logic [7:0]                          cfg_addr,
  output logic                                cfg_clear,
  output logic [63:0]                         cfg_wdata,
  input  logic [CHANNELS-1:0]                 cfg_rvalid,
  input  logic [CHANNELS-1:0][31:0]           cfg_rdata,
  // shot schedulers
  output logic [CHANNELS-1:0]                 shot_push,
  output logic                                shot_tone,
  output logic [4:0]                          shot_context,
  output logic [12:0]                         shot_window,
  output logic [12:0]                         shot_early,
  output logic [15:0]                         shot_repeat,
  input  logic [CHANNELS-1:0][TONES-1:0]      shot_queue_full,
  // read-back and rejected words towards the merge
  output logic                                word_valid,
  input  logic                                word_take,
  output logic [63:0]                         word_data
);

  localparam int WORD_QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_FIRST,      // first payload word of CENTROID_WRITE and SHOT
    PARSE_WRITE,      // payload words that become writes
    PARSE_REQUEST,    // reads and histogram clears, no payload
    PARSE_SHOT,       // repeat word of SHOT
    PARSE_REJECT
  } parse_state_t;

  parse_state_t state;
  parse_state_t next_state;
  parse_state_t decoded_state;

  logic        head_valid;
  logic        head_take;
  logic [31:0] head;

  // COMMAND INPUT
  rdo_input_stage #(
    .WIDTH (32)
  ) u_command_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (cmd_valid),
    .in_ready    (cmd_ready),
    .in_data     (cmd_data),
    .out_valid   (head_valid),
    .out_take    (head_take),
    .out_data    (head)
  );

  // HEADER DECODE
  logic [3:0]  opcode;
  logic [1:0]  decoded_space;
  logic        decoded_write;
  logic        decoded_read;
  logic [7:0]  decoded_count;
  logic [7:0]  item_mask;

  assign opcode = head[31:28];

  always_comb begin
    decoded_state = PARSE_REJECT;
    decoded_space = SPACE_REGISTER;
    decoded_write = 1'b1;
    decoded_read = 1'b0;
    decoded_count = 8'd0;
    item_mask = 8'hff;
    case (opcode)
      OP_REG_WRITE: begin
        decoded_state = PARSE_WRITE;
      end
      OP_REG_READ: begin
        decoded_state = PARSE_REQUEST;
        decoded_write = 1'b0;
        decoded_read = 1'b1;
      end
      OP_TABLE_WRITE: begin
        decoded_state = PARSE_WRITE;
        decoded_space = SPACE_TABLE;
        decoded_count = head[15:8];
      end
      OP_CENTROID_WRITE: begin
        decoded_state = PARSE_FIRST;
        decoded_space = SPACE_CENTROID;
        item_mask = 8'h1f;
      end
      OP_CENTROID_READ: begin
        decoded_state = PARSE_REQUEST;
        decoded_space = SPACE_CENTROID;
        decoded_write = 1'b0;
        decoded_read = 1'b1;
        item_mask = 8'h1f;
      end
      OP_HIST_READ: begin
        decoded_state = PARSE_REQUEST;
        decoded_space = SPACE_HISTOGRAM;
        decoded_write = 1'b0;
        decoded_read = 1'b1;
        decoded_count = {1'b0, head[14:8]};
        item_mask = 8'h7f;
      end
      OP_SHOT: begin
        decoded_state = PARSE_FIRST;
      end
      OP_HIST_CLEAR: begin
        decoded_state = PARSE_REQUEST;
        decoded_space = SPACE_HISTOGRAM;
        decoded_count = {1'b0, head[14:8]};
        item_mask = 8'h7f;
      end
      default: begin
      end
    endcase
  end

  // COMMAND REGISTERS
  logic [31:0] header;             // header of the command in progress
  logic [31:0] first_word;
  logic [1:0]  space;
  logic        write;
  logic        clear;
  logic        double_word;        // centroid read: two result words
  logic [7:0]  item;               // register, entry, context or bin of the next request
  logic [7:0]  remaining;          // requests after the next one
  logic        header_load;
  logic        first_load;
  logic        request_load;
  logic        header_clk;
  logic        first_clk;
  logic [7:0]  item_next;

  assign item_next = (space == SPACE_HISTOGRAM) ? {1'b0, item[6:0] + 7'd1} : item + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      item <= 8'd0;
      remaining <= 8'd0;
    end else begin
      state <= next_state;
      if (header_load) begin
        item <= head[7:0] & item_mask;
        remaining <= decoded_count;
      end else if (request_load) begin
        item <= item_next;
        remaining <= remaining - 8'd1;
      end
    end
  end

  rdo_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= head;
    space <= decoded_space;
    write <= decoded_write;
    clear <= (opcode == OP_HIST_READ) & head[16];
    double_word <= opcode == OP_CENTROID_READ;
  end

  rdo_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  // SHOT CHECKS
  // The window and early lengths are checked as the first word is taken and
  // the verdict is kept beside it, since the shot push reaches clock gates in
  // all four shot schedulers in the cycle after.
  logic [12:0] window;
  logic [12:0] early;
  logic        lengths_bad;
  logic        shot_bad;
  logic        shot_refused;

  always_ff @(posedge first_clk) begin
    first_word <= head;
    lengths_bad <= (head[12:0] < 13'(WINDOW_MIN))
                 | (head[12:0] > 13'(WINDOW_MAX))
                 | ({1'b0, head[28:16]} + 14'(LATE_MIN) > {1'b0, head[12:0]});
  end

  assign window = first_word[12:0];
  assign early = first_word[28:16];
  assign shot_bad = lengths_bad | (head[15:0] == 16'd0);
  assign shot_refused = shot_bad | shot_queue_full[header[27:26]][header[25]];

  assign shot_tone = header[25];
  assign shot_context = header[4:0];
  assign shot_window = window;
  assign shot_early = early;
  assign shot_repeat = head[15:0];

  // PARSER
  logic [2:0] pending;             // read-back words still to come from the channel
  logic [2:0] reserved;            // pending words plus queued words
  logic       slot_free;
  logic       reject_push;
  logic       shot_accept;
  logic       room_one;
  logic       room_request;

  assign room_one = reserved < 3'(WORD_QUEUE_DEPTH);
  assign room_request = double_word ? reserved < 3'(WORD_QUEUE_DEPTH - 1) : room_one;

  always_comb begin
    next_state = state;
    head_take = 1'b0;
    header_load = 1'b0;
    first_load = 1'b0;
    request_load = 1'b0;
    reject_push = 1'b0;
    shot_accept = 1'b0;
    unique case (state)
      PARSE_HEADER: begin
        // A read waits until every word of the previous read is back, so the
        // response registers below serve one command at a time.
        if (head_valid & ~(decoded_read & (pending != 3'd0))) begin
          head_take = 1'b1;
          header_load = 1'b1;
          next_state = decoded_state;
        end
      end
      PARSE_FIRST: begin
        if (head_valid) begin
          head_take = 1'b1;
          first_load = 1'b1;
          next_state = (header[31:28] == OP_SHOT) ? PARSE_SHOT : PARSE_WRITE;
        end
      end
      PARSE_WRITE: begin
        if (head_valid & slot_free) begin
          head_take = 1'b1;
          request_load = 1'b1;
          if (remaining == 8'd0) begin
            next_state = PARSE_HEADER;
          end
        end
      end
      PARSE_REQUEST: begin
        if (slot_free & (write | room_request)) begin
          request_load = 1'b1;
          if (remaining == 8'd0) begin
            next_state = PARSE_HEADER;
          end
        end
      end
      PARSE_SHOT: begin
        // An accepted shot waits for the request register to empty, so that
        // configuration sent before it reaches the channel first.
        if (head_valid & (shot_refused ? (pending == 3'd0) & room_one : slot_free)) begin
          head_take = 1'b1;
          reject_push = shot_refused;
          shot_accept = ~shot_refused;
          next_state = PARSE_HEADER;
        end
      end
      PARSE_REJECT: begin
        if ((pending == 3'd0) & room_one) begin
          reject_push = 1'b1;
          next_state = PARSE_HEADER;
        end
      end
    endcase
  end

  assign shot_push = {CHANNELS{shot_accept}} & (CHANNELS'(1) << header[27:26]);

  // CONFIGURATION REQUEST
  // cfg_valid is high for one cycle per offer. The registered cfg_ready of
  // the offer cycle is seen one cycle later; if the channel was not ready the
  // request is offered again.
  logic [CHANNELS-1:0] ready_seen;
  logic [1:0]          request_channel;
  logic                request_busy;
  logic                offering;
  logic                accepted;
  logic                request_clk;
  logic                wdata_clk;

  assign offering = |cfg_valid;
  assign accepted = request_busy & ~offering & ready_seen[request_channel];
  assign slot_free = ~request_busy | accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      request_busy <= 1'b0;
      request_channel <= 2'd0;
      cfg_valid <= '0;
    end else begin
      ready_seen <= cfg_ready;
      request_busy <= request_load | (request_busy & ~accepted);
      if (request_load) begin
        request_channel <= header[27:26];
        cfg_valid <= CHANNELS'(1) << header[27:26];
      end else if (request_busy & ~offering & ~accepted) begin
        cfg_valid <= CHANNELS'(1) << request_channel;
      end else begin
        cfg_valid <= '0;
      end
    end
  end

  rdo_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= write;
    cfg_space <= space;
    cfg_tone <= header[25];
    cfg_addr <= item;
    cfg_clear <= clear;
  end

  // A 32-bit value goes in both halves of cfg_wdata. A centroid write
  // carries the singlet word in the upper half and the triplet word below.
  rdo_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (request_load & (state == PARSE_WRITE)),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata <= {(space == SPACE_CENTROID) ? first_word : head, head};
  end

  // READ DATA
  logic [CHANNELS-1:0]       rvalid_seen;
  logic [CHANNELS-1:0][31:0] rdata_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_seen <= '0;
    end else begin
      rvalid_seen <= cfg_rvalid;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rdata
    logic rdata_clk;

    rdo_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (cfg_rvalid[channel]),
      .test_enable (test_enable),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_seen[channel] <= cfg_rdata[channel];
    end
  end

  // RESPONSE
  logic [1:0]  response_channel;
  logic        response_tone;
  logic [3:0]  response_opcode;
  logic [7:0]  response_item;
  logic [7:0]  response_index;
  logic        returned;
  logic [2:0]  requested_words;

  assign returned = rvalid_seen[response_channel];
  assign requested_words = (request_load & ~write) ? (double_word ? 3'd2 : 3'd1) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
      response_channel <= 2'd0;
      response_tone <= 1'b0;
      response_opcode <= 4'd0;
      response_item <= 8'd0;
      response_index <= 8'd0;
    end else begin
      pending <= pending + requested_words - 3'(returned);
      if (header_load & decoded_read) begin
        response_channel <= head[27:26];
        response_tone <= head[25];
        response_opcode <= opcode;
        response_item <= head[7:0] & item_mask;
        response_index <= 8'd0;
      end else if (returned) begin
        response_index <= response_index + 8'd1;
        if (response_opcode == OP_HIST_READ) begin
          response_item <= {1'b0, response_item[6:0] + 7'd1};
        end
      end
    end
  end

  // WORD QUEUE
  // Room for every read-back word is reserved before its request is sent,
  // and channels return read data without back-pressure.
  logic [WORD_QUEUE_DEPTH-1:0][63:0] queue_entry;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        push;
  logic [63:0] push_word;
  logic [3:0]  reason;

  assign reason = (state == PARSE_REJECT) ? REJECT_OPCODE : (shot_bad ? REJECT_BAD_SHOT : REJECT_QUEUE_FULL);
  assign push = returned | reject_push;
  assign push_word = returned
                     ? {RES_READBACK, response_channel, response_tone, response_opcode, 5'd0,
                        response_item, response_index, rdata_seen[response_channel]}
                     : {RES_REJECTED, header[27:26], header[25], header[4:0], reason, 16'd0, header};
  assign reserved = (queue_tail - queue_head) + pending;
  assign word_valid = queue_head != queue_tail;
  assign word_data = queue_entry[queue_head[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      queue_head <= queue_head + 3'(word_take);
      queue_tail <= queue_tail + 3'(push);
    end
  end

  for (genvar index = 0; index < WORD_QUEUE_DEPTH; index++) begin : g_queue
    logic entry_clk;

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (queue_tail[1:0] == index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_entry[index] <= push_word;
    end
  end

endmodule
