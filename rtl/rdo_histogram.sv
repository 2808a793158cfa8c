// Per-tone histogram of the reported projections, with command access.
module rdo_histogram
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // increments
  input  logic        decision_valid,
  input  logic        decision_tone,
  input  logic [15:0] decision_projection,  // Pr; bin = (Pr >>> 9) + 64
  // command requests from the configuration unit
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic        hist_write,           // 1: set the bin to zero
  input  logic        hist_tone,
  input  logic [6:0]  hist_bin,
  input  logic        hist_clear,           // with a read: leave the bin at zero
  output logic        hist_rvalid,          // one pulse per read, in request order
  output logic [31:0] hist_rdata
);

  // Operations run one at a time. An increment holds the SRAM from its read to
  // its write three cycles later, so every later operation sees its count and no
  // forwarding is needed.

  // INCREMENTS WAITING
  logic [TONES-1:0]      increment_pending;
  logic [TONES-1:0][6:0] increment_bin;
  logic                  increment_any;
  logic                  increment_tone;

  always_comb begin
    increment_any = 1'b0;
    increment_tone = 1'b0;
    for (int t = TONES - 1; t >= 0; t--) begin
      if (increment_pending[t]) begin
        increment_any = 1'b1;
        increment_tone = 1'(t);
      end
    end
  end

  // ISSUE
  logic        increment_stage1;
  logic        increment_stage2;
  logic        increment_stage3;          // read data valid, write back the count plus one
  logic        clear_stage1;              // write zero after a read with clear
  logic [2:0]  read_stage;
  logic [7:0]  held_address;
  logic        port_free;
  logic        issue_increment;
  logic        command_accept;
  logic [7:0]  issue_address;

  assign port_free = !increment_stage1 && !increment_stage2 && !increment_stage3 && !clear_stage1;
  assign issue_increment = port_free && increment_any;
  assign hist_ready = port_free && !increment_any && !decision_valid;
  assign command_accept = hist_valid && hist_ready;
  assign issue_address = issue_increment ? {increment_tone, increment_bin[increment_tone]} : {hist_tone, hist_bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_pending <= '0;
      increment_stage1 <= 1'b0;
      increment_stage2 <= 1'b0;
      increment_stage3 <= 1'b0;
      clear_stage1 <= 1'b0;
      read_stage <= '0;
    end else begin
      for (int t = 0; t < TONES; t++) begin
        if (decision_valid && decision_tone == 1'(t)) begin
          increment_pending[t] <= 1'b1;
        end else if (issue_increment && increment_tone == 1'(t)) begin
          increment_pending[t] <= 1'b0;
        end
      end
      increment_stage1 <= issue_increment;
      increment_stage2 <= increment_stage1;
      increment_stage3 <= increment_stage2;
      clear_stage1 <= command_accept && !hist_write && hist_clear;
      read_stage <= {read_stage[1:0], command_accept && !hist_write};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TONES; t++) begin
      if (decision_valid && decision_tone == 1'(t)) begin
        increment_bin[t] <= {!decision_projection[15], decision_projection[14:9]};
      end
    end
    if (issue_increment || command_accept) begin
      held_address <= issue_address;
    end
  end

  // HISTOGRAM SRAM
  logic        ram_request;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  assign ram_request = issue_increment || command_accept || increment_stage3 || clear_stage1;
  assign ram_write = (command_accept && hist_write) || increment_stage3 || clear_stage1;
  assign ram_address = port_free ? issue_address : held_address;
  assign ram_write_data = increment_stage3 ? ram_read_data + 32'd1 : '0;

  rdo_sram_256x32 u_histogram_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (ram_request),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  assign hist_rvalid = read_stage[2];
  assign hist_rdata = ram_read_data;

  // CHECKS
  // A tone decides at most once per 16 cycles, so its increment never finds the previous one waiting.
  always_ff @(posedge clk) begin
    if (rst_n && decision_valid) begin
      assert (!increment_pending[decision_tone]);
    end
  end

endmodule
