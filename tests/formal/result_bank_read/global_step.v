// Clock of the proof on the solver's global step.
module result_bank_read_step (
  output reg clk,
  output reg first_step
);

  (* gclk *) reg step;

  initial begin
    clk = 1'b0;
    first_step = 1'b1;
  end

  // clk is high in exactly the steps that take a rising edge.
  always @(posedge step) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

endmodule
