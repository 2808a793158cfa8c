// Result word FIFO in two SRAM banks, with a register queue at the result port.
module rdo_result_buffer
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // from the merge register
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_accept,
  output logic        full,
  // result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // Five queue registers cover the three-cycle SRAM read and one word at the
  // port, so reads can start without looking at res_ready.
  localparam int QUEUE_DEPTH = 5;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;                 // words in the banks
  logic [2:0]  read_stage;             // reads started one, two and three cycles ago
  logic        arrival_bank;
  logic [2:0]  reserved;               // queue entries plus reads in flight
  logic        read_start;
  logic        bypass;
  logic        bank_write;
  logic        pop;
  logic        push;
  logic        arrival;
  logic [63:0] arrival_data;
  logic [63:0] push_data;
  logic [1:0][63:0] bank_data;

  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;

  // ACCESS DECISION
  // A read and a write that need the same bank collide. The read goes ahead
  // and the merge keeps its word, which makes the occupancy odd, so the next
  // read and write use opposite banks.
  assign read_start = (stored != 10'd0) & (reserved < 3'(QUEUE_DEPTH));
  assign bypass = (stored == 10'd0) & (read_stage == 3'd0) & (reserved < 3'(QUEUE_DEPTH));
  assign bank_write = word_valid & ~bypass & ~stored[9] & ~(read_start & (read_pointer[0] == write_pointer[0]));
  assign word_accept = word_valid & bypass | bank_write;
  assign full = stored[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      stored <= 10'd0;
      read_stage <= 3'd0;
      arrival_bank <= 1'b0;
      reserved <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 9'(bank_write);
      read_pointer <= read_pointer + 9'(read_start);
      stored <= stored + 10'(bank_write) - 10'(read_start);
      read_stage <= {read_stage[1:0], read_start};
      arrival_bank <= arrival_bank ^ arrival;
      reserved <= reserved + 3'(read_start) + 3'(word_valid & bypass) - 3'(pop);
    end
  end

  // BANKS
  // Entry n of the FIFO is in bank n[0] at address n[8:1].
  logic [1:0] bank_read;
  logic [1:0] bank_written;

  assign bank_read = {read_start & read_pointer[0], read_start & ~read_pointer[0]};
  assign bank_written = {bank_write & write_pointer[0], bank_write & ~write_pointer[0]};

  rdo_sram_256x64 u_result_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_read[0] | bank_written[0]),
    .write      (bank_written[0]),
    .address    (bank_read[0] ? read_pointer[8:1] : write_pointer[8:1]),
    .write_data (word_data),
    .read_data  (bank_data[0])
  );

  rdo_sram_256x64 u_result_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (bank_read[1] | bank_written[1]),
    .write      (bank_written[1]),
    .address    (bank_read[1] ? read_pointer[8:1] : write_pointer[8:1]),
    .write_data (word_data),
    .read_data  (bank_data[1])
  );

  // OUTPUT QUEUE
  // Entry 0 drives the port. A pop shifts the queue down by one entry, and a
  // word from a bank or from the bypass fills the first free entry. Both
  // outcomes are prepared from registers, so res_ready only selects between
  // them.
  assign pop = queue_valid[0] & res_ready;
  assign arrival = read_stage[2];
  assign arrival_data = bank_data[arrival_bank];
  assign push = arrival | (word_valid & bypass);
  assign push_data = arrival ? arrival_data : word_data;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic valid_above;
    logic valid_below;
    logic fill_on_hold;
    logic fill_on_pop;
    logic entry_clk;

    if (index == QUEUE_DEPTH - 1) begin : g_last
      assign valid_above = 1'b0;
    end else begin : g_inner
      assign valid_above = queue_valid[index+1];
    end

    if (index == 0) begin : g_first
      assign valid_below = 1'b1;
    end else begin : g_later
      assign valid_below = queue_valid[index-1];
    end

    assign fill_on_hold = push & ~queue_valid[index] & valid_below;
    assign fill_on_pop = push & ~valid_above & queue_valid[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[index] <= 1'b0;
      end else if (pop) begin
        queue_valid[index] <= valid_above | fill_on_pop;
      end else begin
        queue_valid[index] <= queue_valid[index] | fill_on_hold;
      end
    end

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pop ? (valid_above | fill_on_pop) : fill_on_hold),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (index == QUEUE_DEPTH - 1) begin : g_last_data
      always_ff @(posedge entry_clk) begin
        queue_data[index] <= push_data;
      end
    end else begin : g_inner_data
      always_ff @(posedge entry_clk) begin
        queue_data[index] <= (pop & ~fill_on_pop) ? queue_data[index+1] : push_data;
      end
    end
  end

  assign res_valid = queue_valid[0];
  assign res_data = queue_data[0];

endmodule
