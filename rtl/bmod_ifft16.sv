// Streaming 16-point inverse FFT, radix-2^2 single-path delay feedback, decimation in time.
module bmod_ifft16 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         position_next,  // frame cycle of in_* in the next cycle; the carrier is bitrev4 of it
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [17:0] out_re,         // round_3 of bin b, 22 cycles after input position b
  output logic signed [17:0] out_im
);

  // The input index is n = 4 n1 + n2 and the output index k = k1 + 4 k2. Four consecutive samples
  // hold one n2 with n1 in bit-reversed order, so stages 1 and 2 form the 4-point transform over
  // n1, the twiddle stage applies W16^(n2 k1), and stages 3 and 4 form the transform over n2.

  // STAGE OFFSETS
  // Cycles from the input to the first sample of a frame at each stage.
  localparam logic [3:0] STAGE1_START = 4'd0;
  localparam logic [3:0] STAGE2_START = 4'd2;
  localparam logic [3:0] TWIDDLE_START = 4'd5;
  localparam logic [3:0] STAGE3_START = 4'd8;
  localparam logic [3:0] STAGE4_START = 4'd13;

  // STAGE CONTROL
  // Registered from the next input position, so that a change of frame phase steers the first
  // sample of the new frame correctly. The rotations by j of the n1 = 1, 3 difference (stage 1 to
  // 2) and of the n2 = 1, 3 differences (stage 3 to 4) are a swap upstream and a negated real
  // rail downstream.
  logic [3:0] stage1_next;
  logic [3:0] stage2_next;
  logic [3:0] twiddle_next;
  logic [3:0] stage3_next;
  logic [3:0] stage4_next;
  logic [1:0] n2_next;                       // bitrev2 of the twiddle stage's group of four

  assign stage1_next = position_next - STAGE1_START;
  assign stage2_next = position_next - STAGE2_START;
  assign twiddle_next = position_next - TWIDDLE_START;
  assign stage3_next = position_next - STAGE3_START;
  assign stage4_next = position_next - STAGE4_START;
  assign n2_next = {twiddle_next[2], twiddle_next[3]};

  logic       stage1_combine;
  logic       stage1_swap;
  logic       stage2_combine;
  logic       stage2_negate;
  logic [3:0] twiddle_exponent;
  logic       stage3_combine;
  logic       stage3_swap;
  logic       stage4_combine;
  logic       stage4_negate;

  always_ff @(posedge clk) begin
    stage1_combine <= stage1_next[0];
    stage1_swap <= stage1_next[1:0] == 2'd0;
    stage2_combine <= stage2_next[1];
    stage2_negate <= stage2_next[1:0] == 2'd3;
    twiddle_exponent <= {2'd0, n2_next} * {2'd0, twiddle_next[1:0]};
    stage3_combine <= stage3_next[2];
    stage3_swap <= stage3_next[3:2] == 2'd0;
    stage4_combine <= stage4_next[3];
    stage4_negate <= stage4_next[3:2] == 2'd3;
  end

  // TRANSFORM OVER N1
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic signed [17:0] stage2_re;
  logic signed [17:0] stage2_im;

  bmod_chan_butterfly #(
    .WIDTH (16),
    .DEPTH (1)
  ) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage1_combine),
    .negate  (1'b0),
    .swap    (stage1_swap),
    .in_re   (in_re),
    .in_im   (in_im),
    .out_re  (stage1_re),
    .out_im  (stage1_im)
  );

  bmod_chan_butterfly #(
    .WIDTH (17),
    .DEPTH (2)
  ) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage2_combine),
    .negate  (stage2_negate),
    .swap    (1'b0),
    .in_re   (stage1_re),
    .in_im   (stage1_im),
    .out_re  (stage2_re),
    .out_im  (stage2_im)
  );

  // TWIDDLE
  logic signed [18:0] twiddle_re;
  logic signed [18:0] twiddle_im;

  bmod_twiddle u_twiddle (
    .clk      (clk),
    .exponent (twiddle_exponent),
    .in_re    (stage2_re),
    .in_im    (stage2_im),
    .out_re   (twiddle_re),
    .out_im   (twiddle_im)
  );

  // TRANSFORM OVER N2
  logic signed [19:0] stage3_re;
  logic signed [19:0] stage3_im;
  logic signed [20:0] stage4_re;
  logic signed [20:0] stage4_im;

  bmod_chan_butterfly #(
    .WIDTH (19),
    .DEPTH (4)
  ) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage3_combine),
    .negate  (1'b0),
    .swap    (stage3_swap),
    .in_re   (twiddle_re),
    .in_im   (twiddle_im),
    .out_re  (stage3_re),
    .out_im  (stage3_im)
  );

  bmod_chan_butterfly #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .combine (stage4_combine),
    .negate  (stage4_negate),
    .swap    (1'b0),
    .in_re   (stage3_re),
    .in_im   (stage3_im),
    .out_re  (stage4_re),
    .out_im  (stage4_im)
  );

  // ROUNDING
  assign out_re = stage4_re[20:3] + 18'(stage4_re[2]);
  assign out_im = stage4_im[20:3] + 18'(stage4_im[2]);

endmodule
