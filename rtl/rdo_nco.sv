// Phase accumulator and quarter-wave table of one tone.
module rdo_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] phase_increment,
  input  logic        sample_taken,
  input  logic        phase_clear,
  input  logic        read_needed,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_apply,
  output logic [1:0]  quadrant,           // aligned with table_word
  output logic [31:0] table_word          // {sin, cos} of the first quadrant
);

  // PHASE
  logic [31:0] phase;
  logic [31:0] phase_next;
  logic        phase_clock;

  assign phase_next = phase_clear ? '0 : (sample_taken ? phase + phase_increment : phase);

  // The gate also opens in reset. A reset that is low from power-up has no
  // falling edge, so in simulation only a clock edge clears the phase.
  rdo_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (sample_taken || phase_clear || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  logic [1:0] quadrant_stage1;

  always_ff @(posedge clk) begin
    quadrant_stage1 <= phase[31:30];
    quadrant <= quadrant_stage1;
  end

  // TABLE
  // The table is read one cycle ahead, with the phase of the sample that may
  // leave the FIFO next, so its word meets the sample two cycles after the pop.
  assign write_apply = write_valid && !read_needed;

  rdo_sram_256x32 u_nco_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (read_needed || write_apply),
    .write      (write_apply),
    .address    (write_apply ? write_address : phase_next[29:22]),
    .write_data (write_data),
    .read_data  (table_word)
  );

endmodule
