// Channel copy of the top's timebase.
module rdo_timebase_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] value,
  output logic [31:0] timebase
);

  logic        load_q;
  logic        load_sum;
  logic [31:0] value_q;
  logic [16:0] low_sum;
  logic [15:0] high_q;
  logic [15:0] low_count;
  logic        low_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      load_sum <= 1'b0;
    end else begin
      load_q <= load;
      load_sum <= load_q;
    end
  end

  // The loaded value is added in two halves over two cycles, so it is the
  // top's count of the cycle before the load arrived at the port plus four.
  always_ff @(posedge clk) begin
    value_q <= value;
    low_sum <= {1'b0, value_q[15:0]} + 17'd4;
    high_q <= value_q[31:16];
  end

  // COUNT
  assign low_count = timebase[15:0];
  assign low_wraps = &low_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
    end else if (load_sum) begin
      timebase <= {high_q + 16'(low_sum[16]), low_sum[15:0]};
    end else begin
      timebase[15:0] <= low_count + 16'd1;
      timebase[31:16] <= timebase[31:16] + 16'(low_wraps);
    end
  end

endmodule
