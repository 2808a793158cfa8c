// Two-flop synchronizer whose first stage takes, at each edge, either its
// input or the input of the step before, as a flop that resolves late.
module rdo_sync_bit #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output reg  data_out
);

  (* gclk *) reg step;
  reg  previous;                   // data_in in the step before
  reg  first_stage;
  wire late;                       // undriven, so free in every step

  always @(posedge step) begin
    previous <= data_in;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= late ? previous : data_in;
      data_out <= first_stage;
    end
  end

endmodule
