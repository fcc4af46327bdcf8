// Radix-4 Booth multiplier whose partial products are reduced to a registered carry-save pair.
module bmod_chan_mult #(
  parameter int MULTIPLICAND_WIDTH = 18,
  parameter int MULTIPLIER_WIDTH = 16,                  // even
  parameter int PRODUCT_WIDTH = 36,
  parameter logic [PRODUCT_WIDTH-1:0] OFFSET = '0       // added to the product
) (
  input  logic                                 clk,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic        [PRODUCT_WIDTH-1:0]      product_sum,    // product_sum + product_carry is the product plus OFFSET, modulo 2^PRODUCT_WIDTH
  output logic        [PRODUCT_WIDTH-1:0]      product_carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // Each row keeps its sign bit inverted in place of a sign extension. The constant row takes back
  // 2^(2i + ROW_WIDTH - 1) for every row i and carries OFFSET.
  function automatic logic [PRODUCT_WIDTH-1:0] constant_row();
    logic [PRODUCT_WIDTH-1:0] total;
    total = OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (2 * i + ROW_WIDTH - 1));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CONSTANT = constant_row();

  logic [MULTIPLIER_WIDTH:0]      recoded;
  logic [DIGITS-1:0]              negative;
  logic [ROW_WIDTH-1:0]           partial [DIGITS];
  logic [PRODUCT_WIDTH-1:0]       rows [ROWS];
  logic [PRODUCT_WIDTH-1:0]       tree_sum;
  logic [PRODUCT_WIDTH-1:0]       tree_carry;

  assign recoded = {multiplier, 1'b0};

  // BOOTH PARTIAL PRODUCTS
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]           window;
    logic                 select_one;
    logic                 select_two;
    logic [ROW_WIDTH-1:0] magnitude;

    assign window = recoded[2*i +: 3];
    assign select_one = window[1] ^ window[0];
    assign select_two = (window == 3'b100) || (window == 3'b011);
    assign negative[i] = window[2];
    assign magnitude = select_one ? ROW_WIDTH'(multiplicand) : (select_two ? {multiplicand, 1'b0} : '0);
    assign partial[i] = magnitude ^ {ROW_WIDTH{negative[i]}};
  end

  // ROW ALIGNMENT
  // The +1 of a negated row i rides in the free bit 2i of row i + 1, the last one in the constant row.
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [PRODUCT_WIDTH-1:0] aligned;
    logic [PRODUCT_WIDTH-1:0] correction;

    assign aligned = PRODUCT_WIDTH'({~partial[i][ROW_WIDTH-1], partial[i][ROW_WIDTH-2:0]}) << (2 * i);
    if (i == 0) begin : g_first
      assign correction = '0;
    end else begin : g_next
      assign correction = PRODUCT_WIDTH'(negative[i-1]) << (2 * i - 2);
    end
    assign rows[i] = aligned | correction;
  end

  assign rows[DIGITS] = CONSTANT + (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  bmod_chan_compress #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

endmodule
