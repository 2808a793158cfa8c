// Channel copy of the top's timebase.
module rdo_timebase_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] value,
  output logic [31:0] timebase
);

  logic        load_q;
  logic [31:0] value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  // The loaded value is the top's count of the cycle before the load arrived
  // at the port, and it takes effect three cycles after that count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
    end else if (load_q) begin
      timebase <= value_q + 32'd3;
    end else begin
      timebase <= timebase + 32'd1;
    end
  end

endmodule
