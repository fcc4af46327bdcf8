// Half-channel rotation of each branch output by exp(j pi n / 16).
module bmod_rotator (
  input  logic               clk,
  input  logic [4:0]         index,      // n = 16 (F mod 2) + b, with in_*
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,     // four cycles after in_*
  output logic signed [15:0] out_im
);

  import bmod_const_pkg::ROTATION_COS;
  import bmod_const_pkg::ROTATION_SIN;

  // ROTATE AND ROUND
  // The networks are built for 2^14, 16069, 15137, 13623 and 11585 under the larger coefficient
  // magnitude and for 3196, 6270 and 9102 under the smaller one.
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  bmod_cmult #(
    .WIDTH     (16),
    .ENTRIES   (32),
    .COSINE    (ROTATION_COS),
    .SINE      (ROTATION_SIN),
    .SHIFT     (14),
    .OUT_WIDTH (18)
  ) u_cmult (
    .clk    (clk),
    .index  (index),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (rounded_re),
    .out_im (rounded_im)
  );

  // SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 32767) begin
      return 16'sd32767;
    end else if (value < -32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(rounded_re);
    out_im <= saturate(rounded_im);
  end

endmodule
