// Table writes waiting for a cycle in which their tone's table is idle.
module rdo_table_buffer
  import rdo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic             write_tone,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  output logic             head_valid,
  output logic             head_tone,
  output logic [7:0]       head_address,
  output logic [31:0]      head_data,
  input  logic             head_taken,
  output logic             full,
  output logic [TONES-1:0] pending          // a write to the tone is buffered
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_tone;
  logic [DEPTH-1:0][7:0]  entry_address;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic                   push;

  assign full = &entry_valid;
  assign write_ready = !full;
  assign push = write_valid && !full;

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (head_taken && read_pointer == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rdo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tone[entry] <= write_tone;
      entry_address[entry] <= write_address;
      entry_data[entry] <= write_data;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_tone = entry_tone[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data = entry_data[read_pointer];

  for (genvar tone = 0; tone < TONES; tone++) begin : g_pending
    assign pending[tone] = |(entry_valid & ~(entry_tone ^ {DEPTH{1'(tone)}}));
  end

endmodule
