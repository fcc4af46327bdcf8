// Complex mixer and real gain of the carrier samples, with the sample output registers.
module bmod_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] rrc_i,
  input  logic signed [15:0] rrc_q,
  input  logic               rrc_valid,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic               prep,
  input  logic [11:0]        gain,
  output logic signed [15:0] smp_i,
  output logic signed [15:0] smp_q,
  output logic               smp_valid
);

  // GAIN DELAY
  // The gain read for a round is used three rounds later, in the first gain stage.
  logic [3:0][11:0] gain_held;

  always_ff @(posedge clk) begin
    if (prep) begin
      gain_held <= {gain_held[2:0], gain};
    end
  end

  // VALID PIPELINE
  logic [3:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= 4'd0;
      smp_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], rrc_valid};
      smp_valid <= valid_stage[3];
    end
  end

  // MIXER PRODUCTS
  // Both rails are kept in carry-save form here, and the carry-propagate add follows in the next stage.
  logic [33:0] mix_i_sum;
  logic [33:0] mix_i_carry;
  logic [33:0] mix_q_sum;
  logic [33:0] mix_q_carry;
  logic [33:0] mix_i_save;
  logic [33:0] mix_i_carry_save;
  logic [33:0] mix_q_save;
  logic [33:0] mix_q_carry_save;

  bmod_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (2),
    .NEGATE  (2'b10),
    .WIDTH   (34),
    .ADDEND  (34'd16384)
  ) u_mix_i (
    .a     ({rrc_q, rrc_i}),
    .b     ({sine, cosine}),
    .sum   (mix_i_sum),
    .carry (mix_i_carry)
  );

  bmod_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .TERMS   (2),
    .NEGATE  (2'b00),
    .WIDTH   (34),
    .ADDEND  (34'd16384)
  ) u_mix_q (
    .a     ({rrc_q, rrc_i}),
    .b     ({cosine, sine}),
    .sum   (mix_q_sum),
    .carry (mix_q_carry)
  );

  always_ff @(posedge clk) begin
    mix_i_save <= mix_i_sum;
    mix_i_carry_save <= mix_i_carry;
    mix_q_save <= mix_q_sum;
    mix_q_carry_save <= mix_q_carry;
  end

  // MIXER ROUNDING
  logic [33:0]        mix_i_total;
  logic [33:0]        mix_q_total;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  assign mix_i_total = mix_i_save + mix_i_carry_save;
  assign mix_q_total = mix_q_save + mix_q_carry_save;

  always_ff @(posedge clk) begin
    mix_i <= saturate(mix_i_total[33:15]);
    mix_q <= saturate(mix_q_total[33:15]);
  end

  // GAIN PRODUCTS
  logic [27:0] gain_i_sum;
  logic [27:0] gain_i_carry;
  logic [27:0] gain_q_sum;
  logic [27:0] gain_q_carry;
  logic [27:0] gain_i_save;
  logic [27:0] gain_i_carry_save;
  logic [27:0] gain_q_save;
  logic [27:0] gain_q_carry_save;

  bmod_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .TERMS   (1),
    .WIDTH   (28),
    .ADDEND  (28'd2048)
  ) u_gain_i (
    .a     (mix_i),
    .b     ({2'b00, gain_held[3]}),
    .sum   (gain_i_sum),
    .carry (gain_i_carry)
  );

  bmod_product_sum #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .TERMS   (1),
    .WIDTH   (28),
    .ADDEND  (28'd2048)
  ) u_gain_q (
    .a     (mix_q),
    .b     ({2'b00, gain_held[3]}),
    .sum   (gain_q_sum),
    .carry (gain_q_carry)
  );

  always_ff @(posedge clk) begin
    gain_i_save <= gain_i_sum;
    gain_i_carry_save <= gain_i_carry;
    gain_q_save <= gain_q_sum;
    gain_q_carry_save <= gain_q_carry;
  end

  // GAIN ROUNDING
  // A 16-bit value times a gain below one cannot leave 16 bits after rounding, so no saturation follows.
  logic [27:0]        gain_i_total;
  logic [27:0]        gain_q_total;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign gain_i_total = gain_i_save + gain_i_carry_save;
  assign gain_q_total = gain_q_save + gain_q_carry_save;

  always_ff @(posedge clk) begin
    scaled_i <= gain_i_total[27:12];
    scaled_q <= gain_q_total[27:12];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (valid_stage[3]) begin
      smp_i <= scaled_i;
      smp_q <= scaled_q;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
