// Two-entry register stage that receives a valid/ready stream at a port.
module rdo_input_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,       // from a flop
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic             landing_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] landing_data;
  logic [WIDTH-1:0] skid_data;
  logic             arrive;
  logic             move;
  logic             landing_clk;
  logic             skid_clk;

  assign arrive = in_valid & in_ready;
  assign move = landing_valid & (skid_valid ? out_take : ~out_take & arrive);

  assign out_valid = landing_valid | skid_valid;
  assign out_data = skid_valid ? skid_data : landing_data;

  // CONTROL
  // in_ready is computed a cycle ahead without seeing in_valid, so it is held
  // low unless both a word arriving now and one arriving next cycle fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      landing_valid <= arrive | (landing_valid & ~out_take);
      skid_valid <= skid_valid ? (landing_valid | ~out_take) : move;
      in_ready <= out_take | ~out_valid | (~(landing_valid & skid_valid) & ~in_ready);
    end
  end

  // LANDING REGISTER
  rdo_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (test_enable),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_data <= in_data;
  end

  // SKID REGISTER
  rdo_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= landing_data;
  end

endmodule
