// Configuration port of the channel, with its tone registers and memory requests.
module rdo_channel_config
  import rdo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  // port
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic                   cfg_write,
  input  logic [1:0]             cfg_space,
  input  logic                   cfg_tone,
  input  logic [7:0]             cfg_addr,
  input  logic                   cfg_clear,
  input  logic [63:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,
  // tone registers
  output logic [TONES-1:0][31:0] phase_increment,
  output logic [TONES-1:0][9:0]  tail_weight,
  output logic [TONES-1:0][7:0]  alpha,
  output logic [TONES-1:0][4:0]  sum_shift,
  output logic [TONES-1:0][4:0]  proj_shift,
  // table writes
  output logic                   table_valid,
  input  logic                   table_ready,
  output logic                   table_tone,
  output logic [7:0]             table_address,
  output logic [31:0]            table_data,
  // centroids
  output logic                   centroid_valid,
  input  logic                   centroid_ready,
  output logic                   centroid_write,
  output logic                   centroid_tone,
  output logic [4:0]             centroid_context,
  output logic [63:0]            centroid_wdata,
  input  logic                   centroid_rvalid,
  input  logic [63:0]            centroid_rdata,
  // histogram
  output logic                   hist_valid,
  input  logic                   hist_ready,
  output logic                   hist_write,
  output logic                   hist_tone,
  output logic [6:0]             hist_bin,
  output logic                   hist_clear,
  input  logic                   hist_rvalid,
  input  logic [31:0]            hist_rdata
);

  // REQUEST QUEUE
  // Two entries let cfg_ready come from a flop and still take a request in
  // every cycle. It is high only while a request of this cycle and one of the
  // next cycle both fit.
  typedef struct packed {
    logic        write;
    logic [1:0]  space;
    logic        tone;
    logic [7:0]  address;
    logic        clear;
    logic [63:0] data;
  } request_t;

  request_t [1:0] queue;
  request_t   head;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       accept;
  logic       dispatch;

  assign accept = cfg_valid && cfg_ready;
  assign head = queue[read_pointer];
  assign count_next = count + 2'(accept) - 2'(dispatch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      cfg_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (dispatch) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      cfg_ready <= !count_next[1];
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic entry_clock;

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue[entry] <= '{
        write:   cfg_write,
        space:   cfg_space,
        tone:    cfg_tone,
        address: cfg_addr,
        clear:   cfg_clear,
        data:    cfg_wdata
      };
    end
  end

  // DISPATCH
  // One read is outstanding at a time, which keeps read data in request order.
  logic head_valid;
  logic read_busy;
  logic read_allowed;
  logic target_ready;
  logic register_write;
  logic register_read;

  assign head_valid = count != '0;
  assign read_allowed = head.write || !read_busy;

  always_comb begin
    case (head.space)
      SPACE_REGISTER:  target_ready = read_allowed;
      SPACE_TABLE:     target_ready = table_ready;
      SPACE_CENTROID:  target_ready = centroid_ready && read_allowed;
      SPACE_HISTOGRAM: target_ready = hist_ready && read_allowed;
    endcase
  end

  assign dispatch = head_valid && target_ready;
  assign register_write = dispatch && head.space == SPACE_REGISTER && head.write;
  assign register_read = dispatch && head.space == SPACE_REGISTER && !head.write;

  assign table_valid = head_valid && head.space == SPACE_TABLE;
  assign table_tone = head.tone;
  assign table_address = head.address;
  assign table_data = head.data[31:0];

  assign centroid_valid = head_valid && head.space == SPACE_CENTROID && read_allowed;
  assign centroid_write = head.write;
  assign centroid_tone = head.tone;
  assign centroid_context = head.address[4:0];
  assign centroid_wdata = head.data;

  assign hist_valid = head_valid && head.space == SPACE_HISTOGRAM && read_allowed;
  assign hist_write = head.write;
  assign hist_tone = head.tone;
  assign hist_bin = head.address[6:0];
  assign hist_clear = head.clear;

  // TONE REGISTERS
  logic [31:0] register_value;

  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone_registers
    logic tone_write;
    logic phase_clock;
    logic weight_clock;
    logic alpha_clock;
    logic sum_shift_clock;
    logic proj_shift_clock;

    assign tone_write = register_write && head.tone == 1'(tone);

    // Each gate also opens in reset. A reset that is low from power-up has no
    // falling edge, so in simulation only a clock edge clears these registers.
    rdo_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (tone_write && head.address == REG_PHASE_INC || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (phase_clock)
    );

    rdo_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (tone_write && head.address == REG_TAIL_WEIGHT || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (weight_clock)
    );

    rdo_clock_gate u_alpha_gate (
      .clk         (clk),
      .enable      (tone_write && head.address == REG_ALPHA || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (alpha_clock)
    );

    rdo_clock_gate u_sum_shift_gate (
      .clk         (clk),
      .enable      (tone_write && head.address == REG_SUM_SHIFT || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (sum_shift_clock)
    );

    rdo_clock_gate u_proj_shift_gate (
      .clk         (clk),
      .enable      (tone_write && head.address == REG_PROJ_SHIFT || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (proj_shift_clock)
    );

    always_ff @(posedge phase_clock or negedge rst_n) begin
      if (!rst_n) begin
        phase_increment[tone] <= '0;
      end else begin
        phase_increment[tone] <= head.data[31:0];
      end
    end

    always_ff @(posedge weight_clock or negedge rst_n) begin
      if (!rst_n) begin
        tail_weight[tone] <= '0;
      end else begin
        tail_weight[tone] <= head.data[9:0];
      end
    end

    always_ff @(posedge alpha_clock or negedge rst_n) begin
      if (!rst_n) begin
        alpha[tone] <= '0;
      end else begin
        alpha[tone] <= head.data[7:0];
      end
    end

    always_ff @(posedge sum_shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum_shift[tone] <= '0;
      end else begin
        sum_shift[tone] <= head.data[4:0];
      end
    end

    always_ff @(posedge proj_shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        proj_shift[tone] <= '0;
      end else begin
        proj_shift[tone] <= head.data[4:0];
      end
    end
  end

  logic register_tone;

  if (TONES > 1) begin : g_two_tones
    assign register_tone = head.tone;
  end else begin : g_one_tone
    assign register_tone = 1'b0;
  end

  always_comb begin
    case (head.address)
      REG_PHASE_INC:   register_value = phase_increment[register_tone];
      REG_TAIL_WEIGHT: register_value = 32'(tail_weight[register_tone]);
      REG_ALPHA:       register_value = 32'(alpha[register_tone]);
      REG_SUM_SHIFT:   register_value = 32'(sum_shift[register_tone]);
      REG_PROJ_SHIFT:  register_value = 32'(proj_shift[register_tone]);
      default:         register_value = '0;
    endcase
  end

  // READ DATA
  // A centroid read returns {S_I, S_Q}, then {T_I, T_Q} in the next cycle.
  logic        second_pending;
  logic [31:0] second_word;
  logic        second_clock;
  logic        return_valid;
  logic [31:0] return_data;
  logic        rdata_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      second_pending <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      if (dispatch && !head.write && head.space[1]) begin
        read_busy <= 1'b1;
      end else if (second_pending || hist_rvalid) begin
        read_busy <= 1'b0;
      end
      second_pending <= centroid_rvalid;
      cfg_rvalid <= return_valid;
    end
  end

  rdo_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (centroid_rvalid),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_word <= centroid_rdata[31:0];
  end

  assign return_valid = register_read || centroid_rvalid || second_pending || hist_rvalid;

  always_comb begin
    if (register_read) begin
      return_data = register_value;
    end else if (centroid_rvalid) begin
      return_data = centroid_rdata[63:32];
    end else if (second_pending) begin
      return_data = second_word;
    end else begin
      return_data = hist_rdata;
    end
  end

  rdo_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (test_enable),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    cfg_rdata <= return_data;
  end

endmodule
