module result_bank_read_miter (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        res_ready
);

  logic        gold_accept;
  logic        gold_full;
  logic        gold_valid;
  logic [63:0] gold_data;
  logic        gate_accept;
  logic        gate_full;
  logic        gate_valid;
  logic [63:0] gate_data;

  rdo_result_buffer gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_accept (gold_accept),
    .full        (gold_full),
    .res_valid   (gold_valid),
    .res_ready   (res_ready),
    .res_data    (gold_data)
  );

  rdo_result_buffer_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_accept (gate_accept),
    .full        (gate_full),
    .res_valid   (gate_valid),
    .res_ready   (res_ready),
    .res_data    (gate_data)
  );

  // CLOCK AND START
  // The gated clocks need the latch-based gate cell, so the proof runs on a
  // global step and clk is a register that toggles in every step.
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic started = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
    if (clk)
      started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
    assume (!test_enable);
  end

  // OUTPUTS IN EVERY CYCLE
  always @* begin
    if (started) begin
      assert (gold_accept == gate_accept);
      assert (gold_full == gate_full);
      assert (gold_valid == gate_valid);
      assert (gold_data == gate_data);
    end
  end

endmodule
