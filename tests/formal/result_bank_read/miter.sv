module result_bank_read_miter (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        res_ready
);

  logic clk;
  logic first_step;

  result_bank_read_step u_step (
    .clk        (clk),
    .first_step (first_step)
  );

  // DESIGNS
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

  // READ DATA
  // A bank read returns the same free value in both designs. In the kit's
  // model the read enable changes no write, and the invariants below check
  // that the macro inputs other than A_REN agree in every step, so the two
  // copies of a bank always hold the same contents.
  always_comb begin
    assume (gold.u_result_bank0.u_macro.free_data == gate.u_result_bank0.u_macro.free_data);
    assume (gold.u_result_bank1.u_macro.free_data == gate.u_result_bank1.u_macro.free_data);
  end

  // POWER-UP STATE
  // rst_n is low in the first step, because outputs are only defined from
  // the power-up reset on (interface specification, section Resets). After
  // that rst_n is free. Registers without reset start from any value, the
  // same in both designs.
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (gold.u_result_bank0.address_q == gate.u_result_bank0.address_q);
      assume (gold.u_result_bank0.write_data_q == gate.u_result_bank0.write_data_q);
      assume (gold.u_result_bank0.macro_data == gate.u_result_bank0.macro_data);
      assume (gold.u_result_bank0.read_data == gate.u_result_bank0.read_data);
      assume (gold.u_result_bank1.address_q == gate.u_result_bank1.address_q);
      assume (gold.u_result_bank1.write_data_q == gate.u_result_bank1.write_data_q);
      assume (gold.u_result_bank1.macro_data == gate.u_result_bank1.macro_data);
      assume (gold.u_result_bank1.read_data == gate.u_result_bank1.read_data);
      assume (gold.queue_data == gate.queue_data);
      assume (gold.g_queue[0].u_entry_gate.u_cell.enable_latched == gate.g_queue[0].u_entry_gate.u_cell.enable_latched);
      assume (gold.g_queue[1].u_entry_gate.u_cell.enable_latched == gate.g_queue[1].u_entry_gate.u_cell.enable_latched);
      assume (gold.g_queue[2].u_entry_gate.u_cell.enable_latched == gate.g_queue[2].u_entry_gate.u_cell.enable_latched);
      assume (gold.g_queue[3].u_entry_gate.u_cell.enable_latched == gate.g_queue[3].u_entry_gate.u_cell.enable_latched);
      assume (gold.g_queue[4].u_entry_gate.u_cell.enable_latched == gate.g_queue[4].u_entry_gate.u_cell.enable_latched);
    end
  end

  // OUTPUTS IN EVERY STEP
  always_comb begin
    word_accept_equal: assert (gold_accept == gate_accept);
    full_equal: assert (gold_full == gate_full);
    res_valid_equal: assert (gold_valid == gate_valid);
    res_data_equal: assert (gold_data == gate_data);
  end

  // INVARIANTS
  // They make the output check inductive in a few steps. Only bank 1's macro
  // output and read_data may differ, after a write that the mutant writes
  // through. A read's word is taken in the third cycle after read_start from
  // the bank given by the parity of its read pointer, and that bank never
  // writes in the cycle of the read.
  logic read_bank_stage0;
  logic read_bank_stage1;

  assign read_bank_stage0 = gold.read_pointer[0] ^ gold.read_stage[0];
  assign read_bank_stage1 = read_bank_stage0 ^ gold.read_stage[1];

  always_comb begin
    assert (gold.write_pointer == gate.write_pointer);
    assert (gold.read_pointer == gate.read_pointer);
    assert (gold.stored == gate.stored);
    assert (gold.read_stage == gate.read_stage);
    assert (gold.arrival_bank == gate.arrival_bank);
    assert (gold.reserved == gate.reserved);
    assert (gold.queue_valid == gate.queue_valid);
    queue_data_equal: assert (gold.queue_data == gate.queue_data);
    assert (gold.g_queue[0].u_entry_gate.u_cell.enable_latched == gate.g_queue[0].u_entry_gate.u_cell.enable_latched);
    assert (gold.g_queue[1].u_entry_gate.u_cell.enable_latched == gate.g_queue[1].u_entry_gate.u_cell.enable_latched);
    assert (gold.g_queue[2].u_entry_gate.u_cell.enable_latched == gate.g_queue[2].u_entry_gate.u_cell.enable_latched);
    assert (gold.g_queue[3].u_entry_gate.u_cell.enable_latched == gate.g_queue[3].u_entry_gate.u_cell.enable_latched);
    assert (gold.g_queue[4].u_entry_gate.u_cell.enable_latched == gate.g_queue[4].u_entry_gate.u_cell.enable_latched);

    // Bank 0 is the same RTL in both designs
    assert (gold.u_result_bank0.request_q == gate.u_result_bank0.request_q);
    assert (gold.u_result_bank0.write_q == gate.u_result_bank0.write_q);
    assert (gold.u_result_bank0.address_q == gate.u_result_bank0.address_q);
    assert (gold.u_result_bank0.write_data_q == gate.u_result_bank0.write_data_q);
    assert (gold.u_result_bank0.macro_data == gate.u_result_bank0.macro_data);
    assert (gold.u_result_bank0.read_data == gate.u_result_bank0.read_data);

    // Bank 1 inputs
    assert (gold.u_result_bank1.request_q == gate.u_result_bank1.request_q);
    assert (gold.u_result_bank1.write_q == gate.u_result_bank1.write_q);
    assert (gold.u_result_bank1.address_q == gate.u_result_bank1.address_q);
    assert (gold.u_result_bank1.write_data_q == gate.u_result_bank1.write_data_q);

    // Reads in flight
    arrival_bank_parity: assert (gold.arrival_bank == (read_bank_stage1 ^ gold.read_stage[2]));
    if (gold.read_stage[0] && read_bank_stage0)
      bank1_read_only: assert (gold.u_result_bank1.request_q && !gold.u_result_bank1.write_q);
    if (gold.read_stage[1] && read_bank_stage1)
      bank1_macro_equal: assert (gold.u_result_bank1.macro_data == gate.u_result_bank1.macro_data);
    if (gold.read_stage[2] && gold.arrival_bank)
      bank1_read_equal: assert (gold.u_result_bank1.read_data == gate.u_result_bank1.read_data);
  end

endmodule
