// Abstract 256x64 SRAM with the kit model's port behaviour and free read data.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM,
  input  wire [63:0] free_data       // left open in the wrapper
);

  // The contents are left out. A read returns free_data, which the miter
  // makes equal in the two designs, because equal write histories give
  // equal contents.
  reg [63:0] data_out;

  // A write with the read enable high writes through to the output, as in
  // the kit's model. The byte mask is tied high and BIST is off in the
  // wrapper.
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        data_out <= A_DIN;
    end else if (A_MEN && A_REN) begin
      data_out <= free_data;
    end
  end

  assign A_DOUT = data_out;

endmodule
