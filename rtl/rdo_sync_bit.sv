// Two-flop synchronizer for one level signal.
module rdo_sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

`ifdef RDO_SYNC_JITTER
  // Simulation only. The first stage may keep its old value for one edge
  // after its input changes, as a metastable flop that resolves late.
  logic miss;

  rdo_sync_jitter u_jitter (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (data_in),
    .current  (first_stage),
    .miss     (miss)
  );
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
`ifdef RDO_SYNC_JITTER
      first_stage <= miss ? first_stage : data_in;
`else
      first_stage <= data_in;
`endif
      data_out <= first_stage;
    end
  end

endmodule
