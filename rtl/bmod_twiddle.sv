// W16 twiddle multiplier of the transform, on canonic signed-digit shift-add networks.
module bmod_twiddle (
  input  logic               clk,
  input  logic [3:0]         exponent,   // e of W16^e, with in_*
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [18:0] out_re,     // round_14 of the exact product, three cycles after in_*
  output logic signed [18:0] out_im
);

  import bmod_const_pkg::TWIDDLE_COS;
  import bmod_const_pkg::TWIDDLE_SIN;

  // The networks are built for 2^14, 15137 and 11585 under the larger coefficient magnitude and
  // for 6270 under the smaller one.
  bmod_cmult #(
    .WIDTH     (18),
    .ENTRIES   (16),
    .COSINE    (TWIDDLE_COS),
    .SINE      (TWIDDLE_SIN),
    .SHIFT     (14),
    .OUT_WIDTH (19)
  ) u_cmult (
    .clk    (clk),
    .index  (exponent),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (out_re),
    .out_im (out_im)
  );

endmodule
