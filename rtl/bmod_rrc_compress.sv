// Four-to-two carry-save compressor built from two rows of full adders.
module bmod_rrc_compress #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry      // bit 0 is always 0
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  assign first_sum = a ^ b ^ c;
  assign first_carry = ((a & b) | (a & c) | (b & c)) << 1;

  assign sum = first_sum ^ first_carry ^ d;
  assign carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;

endmodule
