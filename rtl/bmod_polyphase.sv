// Polyphase synthesis filter of 16 branches with four taps each.
module bmod_polyphase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         branch,     // b of in_*
  input  logic signed [17:0] in_re,      // v of the current frame
  input  logic signed [17:0] in_im,
  output logic signed [15:0] out_re,     // z, five cycles after in_*
  output logic signed [15:0] out_im
);

  import bmod_const_pkg::PROTOTYPE_TAPS;

  localparam int TAPS = 4;
  localparam int GROUPS = 4;                   // branches b mod 4
  localparam int GROUP_DEPTH = 12;             // three frames of the group's four branches

  // The sum is exact modulo 2^32: |v| is at most 82368 (|X| <= 658944) and no branch's taps add
  // up to more than 19466 in magnitude, so |P| + 4096 stays below 2^31.
  localparam int SUM_WIDTH = 32;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 12;

  // BRANCH HISTORY
  // Branches with equal b mod 4 share a shift register that moves once every four cycles behind
  // its own clock gate. When branch b arrives, words 3, 7 and 11 of its group hold v of b from the
  // three previous frames.
  logic [GROUPS-1:0]  group_clk;
  logic signed [17:0] earlier_re [GROUPS][TAPS-1];  // v of the arriving branch, one to three frames back
  logic signed [17:0] earlier_im [GROUPS][TAPS-1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [17:0] history_re [GROUP_DEPTH];
    logic signed [17:0] history_im [GROUP_DEPTH];

    bmod_clock_gate u_gate (
      .clk         (clk),
      .enable      ((branch[1:0] == 2'(g)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        for (int k = 0; k < GROUP_DEPTH; k++) begin
          history_re[k] <= '0;
          history_im[k] <= '0;
        end
      end else begin
        history_re[0] <= in_re;
        history_im[0] <= in_im;
        for (int k = 1; k < GROUP_DEPTH; k++) begin
          history_re[k] <= history_re[k-1];
          history_im[k] <= history_im[k-1];
        end
      end
    end

    for (genvar k = 1; k < TAPS; k++) begin : g_tap
      assign earlier_re[g][k-1] = history_re[4*k-1];
      assign earlier_im[g][k-1] = history_im[4*k-1];
    end
  end

  // OPERANDS AND MULTIPLIERS
  // Each tap position gets the narrowest even coefficient width that holds its 16 taps, which
  // saves two Booth rows at the outer positions. The rounding constant of round_13 rides in the
  // first multiplier of each rail.
  function automatic int coefficient_width(input int k);
    int width;
    width = 2;
    for (int b = 0; b < 16; b++) begin
      while (int'(PROTOTYPE_TAPS[16*k+b]) >= (1 << (width - 1)) || int'(PROTOTYPE_TAPS[16*k+b]) < -(1 << (width - 1))) begin
        width += 2;
      end
    end
    return width;
  endfunction

  logic [SUM_WIDTH-1:0] rows_re [2*TAPS];
  logic [SUM_WIDTH-1:0] rows_im [2*TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int WIDTH = coefficient_width(k);
    localparam logic [SUM_WIDTH-1:0] OFFSET = (k == 0) ? ROUNDING : '0;

    logic signed [17:0]      operand_re;
    logic signed [17:0]      operand_im;
    logic signed [WIDTH-1:0] coefficient;

    always_ff @(posedge clk) begin
      coefficient <= WIDTH'(PROTOTYPE_TAPS[16*k+int'(branch)]);
    end

    if (k == 0) begin : g_current
      always_ff @(posedge clk) begin
        operand_re <= in_re;
        operand_im <= in_im;
      end
    end else begin : g_earlier
      always_ff @(posedge clk) begin
        operand_re <= earlier_re[branch[1:0]][k-1];
        operand_im <= earlier_im[branch[1:0]][k-1];
      end
    end

    bmod_chan_mult #(
      .MULTIPLICAND_WIDTH (18),
      .MULTIPLIER_WIDTH   (WIDTH),
      .PRODUCT_WIDTH      (SUM_WIDTH),
      .OFFSET             (OFFSET)
    ) u_mult_re (
      .clk           (clk),
      .multiplicand  (operand_re),
      .multiplier    (coefficient),
      .product_sum   (rows_re[2*k]),
      .product_carry (rows_re[2*k+1])
    );

    bmod_chan_mult #(
      .MULTIPLICAND_WIDTH (18),
      .MULTIPLIER_WIDTH   (WIDTH),
      .PRODUCT_WIDTH      (SUM_WIDTH),
      .OFFSET             (OFFSET)
    ) u_mult_im (
      .clk           (clk),
      .multiplicand  (operand_im),
      .multiplier    (coefficient),
      .product_sum   (rows_im[2*k]),
      .product_carry (rows_im[2*k+1])
    );
  end

  // ADDER TREE
  // The second multiplier stage reduces the carry-save pairs of all four products together, and
  // a single carry-propagate add follows in the next stage.
  logic [SUM_WIDTH-1:0] tree_sum_re;
  logic [SUM_WIDTH-1:0] tree_carry_re;
  logic [SUM_WIDTH-1:0] tree_sum_im;
  logic [SUM_WIDTH-1:0] tree_carry_im;
  logic [SUM_WIDTH-1:0] partial_sum_re;
  logic [SUM_WIDTH-1:0] partial_carry_re;
  logic [SUM_WIDTH-1:0] partial_sum_im;
  logic [SUM_WIDTH-1:0] partial_carry_im;

  bmod_chan_compress #(
    .ROWS  (2 * TAPS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_re (
    .rows  (rows_re),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  bmod_chan_compress #(
    .ROWS  (2 * TAPS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_im (
    .rows  (rows_im),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  always_ff @(posedge clk) begin
    partial_sum_re <= tree_sum_re;
    partial_carry_re <= tree_carry_re;
    partial_sum_im <= tree_sum_im;
    partial_carry_im <= tree_carry_im;
  end

  // ROUND
  logic [SUM_WIDTH-1:0]         total_re;
  logic [SUM_WIDTH-1:0]         total_im;
  logic signed [SUM_WIDTH-14:0] rounded_re;
  logic signed [SUM_WIDTH-14:0] rounded_im;

  assign total_re = partial_sum_re + partial_carry_re;
  assign total_im = partial_sum_im + partial_carry_im;

  always_ff @(posedge clk) begin
    rounded_re <= total_re[SUM_WIDTH-1:13];
    rounded_im <= total_im[SUM_WIDTH-1:13];
  end

  // SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [SUM_WIDTH-14:0] value);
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
