// Sum of signed products and a constant in carry-save form, from radix-4 Booth partial products.
module bmod_product_sum #(
  parameter int               A_WIDTH = 16,     // signed multiplicand
  parameter int               B_WIDTH = 16,     // signed multiplier, an even width
  parameter int               TERMS = 2,
  parameter logic [TERMS-1:0] NEGATE = '0,      // terms that are subtracted
  parameter int               WIDTH = 34,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry   // sum + carry is the result modulo 2^WIDTH
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = TERMS * DIGITS + TERMS + 1;

  // Each partial product keeps its low A_WIDTH bits and its inverted sign bit. The constant row
  // takes back 2^A_WIDTH per partial product, which replaces the sign extension.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = ADDEND;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < DIGITS; k++) begin
        if (2 * k + A_WIDTH < WIDTH) begin
          value = value - (WIDTH'(1) << (2 * k + A_WIDTH));
        end
      end
    end
    return value;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [WIDTH-1:0] node [LEVELS+1][ROWS];

  // PARTIAL PRODUCTS
  // The negation bit of digit k enters the row of digit k + 1, below its lowest bit.
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [B_WIDTH:0]  multiplier;
    logic [DIGITS-1:0] negative;

    assign multiplier = {b[t], 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [2:0]       triple;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] partial;
      logic [WIDTH-1:0] previous;

      assign triple = multiplier[2*k +: 3];
      assign one = triple[1] ^ triple[0];
      assign two = (triple == 3'b100) || (triple == 3'b011);
      assign negative[k] = triple[2] ^ NEGATE[t];
      assign magnitude = one ? {a[t][A_WIDTH-1], a[t]} : (two ? {a[t], 1'b0} : '0);
      assign partial = magnitude ^ {(A_WIDTH + 1){negative[k]}};

      if (k > 0) begin : g_previous
        assign previous = WIDTH'(negative[k-1]) << (2 * k - 2);
      end else begin : g_first
        assign previous = '0;
      end

      assign node[0][t*DIGITS+k] = (WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * k)) | previous;
    end

    assign node[0][TERMS*DIGITS+t] = WIDTH'(negative[DIGITS-1]) << (2 * (DIGITS - 1));
  end

  assign node[0][ROWS-1] = constant_row();

  // COMPRESSOR TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = node[l][3*g];
      assign y = node[l][3*g+1];
      assign z = node[l][3*g+2];
      assign node[l+1][2*g] = x ^ y ^ z;
      assign node[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign node[l+1][r-GROUPS] = node[l][r];
    end
  end

  assign sum = node[LEVELS][0];
  assign carry = node[LEVELS][1];

endmodule
