// Registered access to one 256x32 single-port SRAM.
module rdo_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data      // valid in the third cycle after a read request
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;

  // INPUT REGISTERS
  // The enables drive the macro directly, so they are cleared at a clock edge
  // rather than by the asynchronous reset, which could fall inside the
  // macro's setup or hold window and leave the addressed word undefined.
  always_ff @(posedge clk) begin
    request_q <= request && rst_n;
    write_q <= write && rst_n;
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO
  // A_DLY is tied high as the datasheet requires; the BIST port is unused.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_q),
    .A_WEN       (request_q & write_q),
    .A_REN       (request_q & ~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
