// Clock and reset of the proofs on the solver's global step.
module boundary_order_step (
  input  wire rst_n,
  output reg  clk,
  output reg  first_step,
  output wire reset_settled      // a rising edge of clk has passed inside the present reset
);

  (* gclk *) reg step;
  reg last_rst_n;
  reg edge_in_reset;

  initial begin
    clk = 1'b0;
    first_step = 1'b1;
    last_rst_n = 1'b0;
    edge_in_reset = 1'b0;
  end

  // EDGE INSIDE THE RESET
  // clk is high in exactly the steps that take a rising edge. The edge counts
  // only when rst_n was also low in the step before, so that every register
  // sees the reset on both sides of it.
  assign reset_settled = !rst_n && (edge_in_reset || (clk && !last_rst_n));

  always @(posedge step) begin
    clk <= !clk;
    first_step <= 1'b0;
    last_rst_n <= rst_n;
    edge_in_reset <= reset_settled;
  end

  // RESET LENGTH
  always @* begin
    if (first_step)
      assume (!rst_n);
    if (rst_n && !last_rst_n)
      assume (edge_in_reset);
  end

endmodule
