// Radix-4 Booth multiplier of a symbol by a recoded coefficient, registered in carry-save form.
module bmod_rrc_mult (
  input  logic        clk,
  input  logic [11:0] symbol,           // two's complement
  input  logic [7:0]  digit_one,        // coefficient digits of magnitude 1
  input  logic [7:0]  digit_two,        // coefficient digits of magnitude 2
  input  logic [7:0]  digit_negate,     // negative coefficient digits
  output logic [23:0] product_sum,      // carry-save (symbol * coefficient) >>> 4
  output logic [23:0] product_carry
);

  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = 28;                // full product
  localparam int DROP = 4;                  // low bits truncated

  // Each partial product is kept as an unsigned field with its sign bit inverted. The
  // rows' sign weights, -2^12 at each row's position, are folded into one constant row.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (12 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // Carry-save adder row, sum in element 0 and carry in element 1
  function automatic logic [1:0][WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // PARTIAL PRODUCTS
  // The +1 of a negated row sits in the next row, two bits below that row's field. The
  // last one goes into row 0, which is empty from bit 13 up.
  logic [12:0]      single;
  logic [12:0]      double;
  logic [WIDTH-1:0] rows [ROWS];

  assign single = {symbol[11], symbol};
  assign double = {symbol, 1'b0};

  always_comb begin
    logic [12:0] partial;
    for (int i = 0; i < DIGITS; i++) begin
      partial = (({13{digit_one[i]}} & single) | ({13{digit_two[i]}} & double)) ^ {13{digit_negate[i]}};
      rows[i] = WIDTH'({~partial[12], partial[11:0]}) << (2 * i);
    end
    for (int i = 1; i < DIGITS; i++) begin
      rows[i][2*i-2] = digit_negate[i-1];
    end
    rows[0][2*DIGITS-2] = digit_negate[DIGITS-1];
    rows[DIGITS] = SIGN_CONSTANT;
  end

  // COMPRESSOR TREE
  logic [1:0][WIDTH-1:0] level1_low;
  logic [1:0][WIDTH-1:0] level1_middle;
  logic [1:0][WIDTH-1:0] level1_high;
  logic [1:0][WIDTH-1:0] level2_low;
  logic [1:0][WIDTH-1:0] level2_high;
  logic [1:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;

  assign level1_low = compress(rows[0], rows[1], rows[2]);
  assign level1_middle = compress(rows[3], rows[4], rows[5]);
  assign level1_high = compress(rows[6], rows[7], rows[8]);
  assign level2_low = compress(level1_low[0], level1_low[1], level1_middle[0]);
  assign level2_high = compress(level1_middle[1], level1_high[0], level1_high[1]);
  assign level3 = compress(level2_low[0], level2_low[1], level2_high[0]);
  assign level4 = compress(level3[0], level3[1], level2_high[1]);

  // OUTPUT REGISTERS
  // By the last level each truncated column holds a single bit, so nothing carries out
  // of them into bit 4 and they are simply dropped.
  always_ff @(posedge clk) begin
    product_sum <= level4[0][WIDTH-1:DROP];
    product_carry <= level4[1][WIDTH-1:DROP];
  end

endmodule
