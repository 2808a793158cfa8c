// Dual-clock FIFO that carries lane samples into the core domain.
module rdo_lane_fifo
  import rdo_pkg::*;
(
  input  logic                 lane_clk,
  input  logic                 lane_rst_n,
  input  logic [SAMPLE_BITS:0] write_data,      // {frame, sample}
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 hold,            // no pop in the next cycle
  output logic                 lane_in_reset,
  output logic                 pop,             // the head entry leaves in this cycle
  output logic                 pop_possible,    // an entry may leave in the next cycle
  output logic                 half_full,       // eight or more entries, as the core sees them
  output logic [SAMPLE_BITS:0] read_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][SAMPLE_BITS:0] storage;

  // WRITE SIDE
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_lane;
  logic       full;

  assign write_binary_next = write_binary + 5'd1;
  assign full = write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]};

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Entries are not written in reset. The core can still pop entries written
  // before the reset until its status arrives, and the cleared pointer would
  // otherwise overwrite entry 0 in every cycle.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rdo_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (lane_rst_n && !full && write_binary[3:0] == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage[entry] <= write_data;
    end
  end

  // POINTER SYNCHRONIZERS
  logic [4:0] write_gray_core;
  logic [4:0] read_gray;

  for (genvar index = 0; index < 5; index++) begin : g_pointer_sync
    rdo_sync_bit u_write_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_gray[index]),
      .data_out (write_gray_core[index])
    );

    rdo_sync_bit u_read_sync (
      .clk      (lane_clk),
      .rst_n    (lane_rst_n),
      .data_in  (read_gray[index]),
      .data_out (read_gray_lane[index])
    );
  end

  rdo_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_reset_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (!lane_rst_n),
    .data_out (lane_in_reset)
  );

  // READ SIDE
  // A lane reset clears the write pointer, and its new value may cross a cycle
  // before the reset status. The pointer acts on pop only through the candidate
  // register, one cycle after its synchronizer, while the status blocks pop in
  // the cycle it arrives, so a stale entry is never popped.
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray_after;
  logic       candidate;

  assign pop = candidate && !lane_in_reset;
  assign read_binary_next = read_binary + 5'd1;
  assign read_gray_after = pop ? (read_binary_next ^ (read_binary_next >> 1)) : read_gray;
  assign pop_possible = !lane_in_reset && !hold && read_gray_after != write_gray_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      candidate <= 1'b0;
    end else begin
      candidate <= pop_possible;
      if (lane_in_reset) begin
        read_binary <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_gray_after;
      end
    end
  end

  // CORE-SIDE OCCUPANCY
  logic [4:0] write_binary_core;

  always_comb begin
    write_binary_core[4] = write_gray_core[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      write_binary_core[bit_index] = write_binary_core[bit_index + 1] ^ write_gray_core[bit_index];
    end
  end

  assign half_full = 5'(write_binary_core - read_binary) >= 5'd8;

  // HEAD REGISTER
  // The next head is read a cycle early. An entry that pop_possible reports
  // was written at least two core cycles before, so it is stable here.
  logic [4:0] read_binary_after;

  assign read_binary_after = pop ? read_binary_next : read_binary;

  always_ff @(posedge clk) begin
    read_data <= storage[read_binary_after[3:0]];
  end

endmodule
