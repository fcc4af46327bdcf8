// Multiply-accumulator of one rail, shared by four taps in each round.
module bmod_rrc_mac #(
  parameter logic [23:0] INIT = '0      // accumulator value ahead of a round's first product
) (
  input  logic        clk,
  input  logic        first,            // high with the product of the round's first tap
  input  logic [11:0] symbol,
  input  logic [23:0] coefficient,      // Booth digits {negate, two, one}
  output logic [23:0] sum,              // carry-save accumulator, modulo 2^24
  output logic [23:0] carry
);

  logic [23:0] product_sum;
  logic [23:0] product_carry;

  bmod_rrc_mult u_mult (
    .clk           (clk),
    .symbol        (symbol),
    .digit_one     (coefficient[7:0]),
    .digit_two     (coefficient[15:8]),
    .digit_negate  (coefficient[23:16]),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // ACCUMULATE
  // The accumulator stays in carry-save form so that no carry ripples inside the loop.
  logic [23:0] held_sum;
  logic [23:0] held_carry;
  logic [23:0] next_sum;
  logic [23:0] next_carry;

  assign held_sum = first ? INIT : sum;
  assign held_carry = first ? 24'd0 : carry;

  bmod_rrc_compress #(
    .WIDTH (24)
  ) u_compress (
    .a     (held_sum),
    .b     (held_carry),
    .c     (product_sum),
    .d     (product_carry),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge clk) begin
    sum <= next_sum;
    carry <= next_carry;
  end

endmodule
