// Root-raised-cosine interpolator of four carriers with time-shared multiply-accumulators.
module bmod_rrc #(
  parameter int SPAN = 16                  // 12, 16 or 20
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               round_start,
  input  logic [1:0]         carrier,
  input  logic               frame,
  input  logic [1:0]         sym_mod,
  input  logic [3:0]         sym_index,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q,
  output logic               y_valid
);

  import bmod_const_pkg::*;

  localparam int CARRIERS = 4;
  localparam int MACS = SPAN / 4;          // per rail
  localparam int NODES = 2 * MACS - 1;     // adder tree, MACs at the leaves

  typedef logic [15:0] tap_table_t [2*SPAN];
  typedef logic [23:0] coefficient_set_t [8];

  function automatic tap_table_t span_taps();
    tap_table_t taps;
    for (int k = 0; k < 2 * SPAN; k++) begin
      case (SPAN)
        12: taps[k] = RRC_TAPS_12[k];
        20: taps[k] = RRC_TAPS_20[k];
        default: taps[k] = RRC_TAPS_16[k];
      endcase
    end
    return taps;
  endfunction

  localparam tap_table_t TAPS = span_taps();

  // Radix-4 Booth digits of a coefficient as {negate, two, one}, eight digits each
  function automatic logic [23:0] booth_digits(input logic [15:0] tap);
    logic [16:0] extended;
    logic [23:0] digits;
    int          value;
    extended = {tap, 1'b0};
    for (int i = 0; i < 8; i++) begin
      value = int'(extended[2*i]) + int'(extended[2*i+1]) - 2 * int'(extended[2*i+2]);
      digits[i] = (value == 1) || (value == -1);
      digits[8+i] = (value == 2) || (value == -2);
      digits[16+i] = value < 0;
    end
    return digits;
  endfunction

  // MAC m takes taps 4m to 4m + 3, so it needs h[8m] to h[8m + 7], indexed by {phase, frame}
  function automatic coefficient_set_t mac_coefficients(input int mac);
    coefficient_set_t set;
    for (int s = 0; s < 8; s++) begin
      set[s] = booth_digits(TAPS[8 * mac + s]);
    end
    return set;
  endfunction

  // ROUND PIPELINE
  // Bit n is high n cycles after round_start. The carrier's line shifts at the end of
  // cycle 2, taps are read in cycles 3 to 6, the accumulators hold the round's sums in
  // cycle 9 and the output register loads at the end of cycle 11.
  logic [bmod_pkg::RRC_LATENCY:1] round_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_pipe <= '0;
    end else begin
      round_pipe <= {round_pipe[bmod_pkg::RRC_LATENCY-1:1], round_start};
    end
  end

  assign y_valid = round_pipe[bmod_pkg::RRC_LATENCY];

  // INPUT REGISTERS
  // The round inputs take one register stage here, which fills the fixed latency at the
  // narrowest point of the pipeline.
  logic [1:0] start_carrier;
  logic       start_frame;
  logic [1:0] start_mod;
  logic [3:0] start_index;

  always_ff @(posedge clk) begin
    start_carrier <= carrier;
    start_frame <= frame;
    start_mod <= sym_mod;
    start_index <= sym_index;
  end

  // MAPPER
  logic [11:0] mapped_i;
  logic [11:0] mapped_q;
  logic [1:0]  entry_carrier;
  logic        entry_frame;

  bmod_mapper u_mapper (
    .clk       (clk),
    .sym_mod   (start_mod),
    .sym_index (start_index),
    .symbol_i  (mapped_i),
    .symbol_q  (mapped_q)
  );

  always_ff @(posedge clk) begin
    entry_carrier <= start_carrier;
    entry_frame <= start_frame;
  end

  // DELAY LINES
  // A clear or reset empties a line through its valid bits alone, so the symbol registers
  // need neither a reset nor a clear term. An empty tap reads as zero.
  logic [11:0]     line_i [CARRIERS][SPAN];
  logic [11:0]     line_q [CARRIERS][SPAN];
  logic [SPAN-1:0] line_valid [CARRIERS];

  for (genvar j = 0; j < CARRIERS; j++) begin : g_line
    logic            shift;
    logic            line_enable;
    logic            line_clk;
    logic [11:0]     delay_i [SPAN];
    logic [11:0]     delay_q [SPAN];
    logic [SPAN-1:0] delay_valid;

    assign shift = round_pipe[2] & ~entry_frame & (entry_carrier == 2'(j));
    assign line_enable = shift | clear | ~rst_n;

    bmod_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n || clear) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[SPAN-2:0], 1'b1};
      end
    end

    always_ff @(posedge line_clk) begin
      delay_i[0] <= mapped_i;
      delay_q[0] <= mapped_q;
      for (int k = 1; k < SPAN; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end

    assign line_i[j] = delay_i;
    assign line_q[j] = delay_q;
    assign line_valid[j] = delay_valid;
  end

  // TAP READ
  // Each carrier has a token that walks through the four read cycles of its round, and an
  // operand is the OR of the MAC's sixteen taps, each gated by its token and valid bit.
  // This spreads the select load over sixteen registers instead of a shared carrier and
  // phase select.
  logic [3:0]      read_token [CARRIERS];   // bit p: read cycle p of the carrier's round
  logic [SPAN-1:0] tap_enable [CARRIERS];
  logic            read_frame;
  logic [1:0]      read_phase;

  always_ff @(posedge clk) begin
    for (int j = 0; j < CARRIERS; j++) begin
      if (!rst_n) begin
        read_token[j] <= '0;
      end else begin
        read_token[j] <= {read_token[j][2:0], round_pipe[2] & (entry_carrier == 2'(j))};
      end
    end
  end

  for (genvar j = 0; j < CARRIERS; j++) begin : g_enable
    for (genvar k = 0; k < SPAN; k++) begin : g_tap
      assign tap_enable[j][k] = line_valid[j][k] & read_token[j][k%4];
    end
  end

  always_ff @(posedge clk) begin
    if (round_pipe[2]) begin
      read_frame <= entry_frame;
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= {round_pipe[4] | round_pipe[5], round_pipe[3] | round_pipe[5]};
  end

  // MULTIPLY-ACCUMULATORS
  // MAC 0 starts from the rounding half of the output shift, so no later stage adds it.
  logic [23:0] node_sum_i [NODES];
  logic [23:0] node_sum_q [NODES];
  logic [23:0] node_carry_i [NODES];
  logic [23:0] node_carry_q [NODES];

  for (genvar m = 0; m < MACS; m++) begin : g_mac
    localparam coefficient_set_t COEFFICIENTS = mac_coefficients(m);
    localparam logic [23:0] INIT = (m == 0) ? 24'd32 : 24'd0;

    logic [11:0] selected_i;
    logic [11:0] selected_q;
    logic [11:0] operand_i;
    logic [11:0] operand_q;
    logic [23:0] coefficient;             // Booth digits

    always_comb begin
      selected_i = '0;
      selected_q = '0;
      for (int j = 0; j < CARRIERS; j++) begin
        for (int p = 0; p < 4; p++) begin
          selected_i = selected_i | (line_i[j][4*m+p] & {12{tap_enable[j][4*m+p]}});
          selected_q = selected_q | (line_q[j][4*m+p] & {12{tap_enable[j][4*m+p]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      operand_i <= selected_i;
      operand_q <= selected_q;
      coefficient <= COEFFICIENTS[{read_phase, read_frame}];
    end

    bmod_rrc_mac #(
      .INIT (INIT)
    ) u_mac_i (
      .clk         (clk),
      .first       (round_pipe[5]),
      .symbol      (operand_i),
      .coefficient (coefficient),
      .sum         (node_sum_i[MACS-1+m]),
      .carry       (node_carry_i[MACS-1+m])
    );

    bmod_rrc_mac #(
      .INIT (INIT)
    ) u_mac_q (
      .clk         (clk),
      .first       (round_pipe[5]),
      .symbol      (operand_q),
      .coefficient (coefficient),
      .sum         (node_sum_q[MACS-1+m]),
      .carry       (node_carry_q[MACS-1+m])
    );
  end

  // ADDER TREE
  // Node k combines nodes 2k + 1 and 2k + 2 in carry-save form, node 0 is the root.
  for (genvar k = 0; k < MACS - 1; k++) begin : g_node
    bmod_rrc_compress #(
      .WIDTH (24)
    ) u_compress_i (
      .a     (node_sum_i[2*k+1]),
      .b     (node_carry_i[2*k+1]),
      .c     (node_sum_i[2*k+2]),
      .d     (node_carry_i[2*k+2]),
      .sum   (node_sum_i[k]),
      .carry (node_carry_i[k])
    );

    bmod_rrc_compress #(
      .WIDTH (24)
    ) u_compress_q (
      .a     (node_sum_q[2*k+1]),
      .b     (node_carry_q[2*k+1]),
      .c     (node_sum_q[2*k+2]),
      .d     (node_carry_q[2*k+2]),
      .sum   (node_sum_q[k]),
      .carry (node_carry_q[k])
    );
  end

  logic [23:0] root_sum_i;
  logic [23:0] root_sum_q;
  logic [23:0] root_carry_i;
  logic [23:0] root_carry_q;

  always_ff @(posedge clk) begin
    root_sum_i <= node_sum_i[0];
    root_sum_q <= node_sum_q[0];
    root_carry_i <= node_carry_i[0];
    root_carry_q <= node_carry_q[0];
  end

  // FINAL ADD AND ROUNDING
  // The taps and the symbol radius of 1024 keep |y| below 29,600 at every span, so the
  // rounded sum is taken without saturation.
  logic [23:0] total_i;
  logic [23:0] total_q;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  assign total_i = root_sum_i + root_carry_i;
  assign total_q = root_sum_q + root_carry_q;

  always_ff @(posedge clk) begin
    rounded_i <= total_i[21:6];
    rounded_q <= total_q[21:6];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else if (round_pipe[bmod_pkg::RRC_LATENCY-1]) begin
      y_i <= rounded_i;
      y_q <= rounded_q;
    end
  end

endmodule
