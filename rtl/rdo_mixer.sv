// Mix of one tone's samples with the folded table word into 20-bit I and Q.
module rdo_mixer
  import rdo_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [1:0]             quadrant,
  input  logic [31:0]            table_word,     // {sin, cos} of the first quadrant
  output logic [19:0]            i_value,
  output logic [19:0]            q_value
);

  // QUADRANT FOLD
  // (cos, sin) is (c, s), (-s, c), (-c, -s) or (s, -c) for quadrants 0 to 3.
  // Only the swap is applied to the operands. The negation acts on the
  // products in the second stage, so no adder stands before the multipliers.
  // Negation is modulo 2^16, so -32768 stays -32768 and is not negated.
  logic [15:0] i_factor;
  logic [15:0] q_factor;
  logic        i_negate;
  logic        q_negate;

  assign i_factor = quadrant[0] ? table_word[31:16] : table_word[15:0];
  assign q_factor = quadrant[0] ? table_word[15:0] : table_word[31:16];
  assign i_negate = (quadrant[1] ^ quadrant[0]) && i_factor != 16'h8000;
  assign q_negate = quadrant[1] && q_factor != 16'h8000;

  // PRODUCTS OF THE FACTOR HALVES
  logic signed [SAMPLE_BITS-1:0] sample_signed;
  logic signed [19:0]            i_high;
  logic signed [20:0]            i_low;
  logic signed [19:0]            q_high;
  logic signed [20:0]            q_low;
  logic                          i_negate_stage;
  logic                          q_negate_stage;

  assign sample_signed = sample;

  always_ff @(posedge clk) begin
    i_high <= sample_signed * $signed(i_factor[15:8]);
    i_low <= sample_signed * $signed({1'b0, i_factor[7:0]});
    q_high <= sample_signed * $signed(q_factor[15:8]);
    q_low <= sample_signed * $signed({1'b0, q_factor[7:0]});
    i_negate_stage <= i_negate;
    q_negate_stage <= q_negate;
  end

  // SUM AND ROUND
  // A negated product is summed as ~high + ~low + 130, which is
  // 128 - (high * 256 + low).
  logic signed [28:0] i_high_wide;
  logic signed [28:0] i_low_wide;
  logic signed [28:0] q_high_wide;
  logic signed [28:0] q_low_wide;
  logic [28:0]        i_sum;
  logic [28:0]        q_sum;

  assign i_high_wide = i_high;
  assign i_low_wide = i_low;
  assign q_high_wide = q_high;
  assign q_low_wide = q_low;
  assign i_sum = ((i_high_wide <<< 8) ^ {29{i_negate_stage}}) + (i_low_wide ^ {29{i_negate_stage}}) + (i_negate_stage ? 29'd130 : 29'd128);
  assign q_sum = ((q_high_wide <<< 8) ^ {29{q_negate_stage}}) + (q_low_wide ^ {29{q_negate_stage}}) + (q_negate_stage ? 29'd130 : 29'd128);

  always_ff @(posedge clk) begin
    i_value <= i_sum[27:8];
    q_value <= q_sum[27:8];
  end

endmodule
