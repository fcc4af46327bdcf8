// Complex multiplier by a table of constants, built from canonic signed-digit shift-add networks.
module bmod_cmult #(
  parameter int                 WIDTH = 18,                     // input width
  parameter int                 ENTRIES = 16,
  parameter logic signed [15:0] COSINE [ENTRIES] = '{default: '0},
  parameter logic signed [15:0] SINE [ENTRIES] = '{default: '0},
  parameter int                 SHIFT = 14,                     // the result is round_SHIFT of the product
  parameter int                 OUT_WIDTH = WIDTH + 1
) (
  input  logic                         clk,
  input  logic [$clog2(ENTRIES)-1:0]   index,      // table entry, with in_*
  input  logic signed [WIDTH-1:0]      in_re,
  input  logic signed [WIDTH-1:0]      in_im,
  output logic signed [OUT_WIDTH-1:0]  out_re,     // three cycles after in_*
  output logic signed [OUT_WIDTH-1:0]  out_im
);

  // Rail re takes (cos, -sin) and rail im takes (sin, cos) as the coefficients of (in_re, in_im).
  // Each rail is K1 * X1 + K2 * X2 with signs applied to the operands. X1 is the input under the
  // larger coefficient magnitude K1, or the sum or difference of the inputs when both magnitudes
  // are equal. X2 is the other input, or zero, under the smaller magnitude K2. Every K1 and K2 of
  // the table gets its own digit pattern in one shared set of shift-add rows, chosen per entry.

  // Coefficient magnitudes up to 2^14, which take at most 8 signed digits.
  localparam int SUM_WIDTH = WIDTH + 16;
  localparam int FIRST_WIDTH = WIDTH + 1;
  localparam int SET_SIZE = 2 * ENTRIES + 1;
  localparam int MAX_DIGITS = 8;

  typedef int value_set_t [SET_SIZE];

  // TABLE ANALYSIS
  function automatic int coefficient(input bit to_im, input bit from_im, input int entry);
    if (to_im) begin
      return from_im ? int'(COSINE[entry]) : int'(SINE[entry]);
    end
    return from_im ? -int'(SINE[entry]) : int'(COSINE[entry]);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int larger(input bit to_im, input int entry);
    int a;
    int b;
    a = magnitude(coefficient(to_im, 1'b0, entry));
    b = magnitude(coefficient(to_im, 1'b1, entry));
    return a > b ? a : b;
  endfunction

  function automatic int smaller(input bit to_im, input int entry);
    int a;
    int b;
    a = magnitude(coefficient(to_im, 1'b0, entry));
    b = magnitude(coefficient(to_im, 1'b1, entry));
    return a == b ? 0 : (a < b ? a : b);
  endfunction

  // Distinct values of the larger (or smaller) magnitude, with their count in the last slot.
  function automatic value_set_t value_set(input bit use_smaller);
    value_set_t values;
    int count;
    count = 0;
    values = '{default: 0};
    for (int rail = 0; rail < 2; rail++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        int value;
        bit known;
        value = use_smaller ? smaller(rail[0], entry) : larger(rail[0], entry);
        known = value == 0;
        for (int k = 0; k < count; k++) begin
          known = known || values[k] == value;
        end
        if (!known) begin
          values[count] = value;
          count++;
        end
      end
    end
    values[SET_SIZE-1] = count;
    return values;
  endfunction

  function automatic int position(input value_set_t values, input int value);
    for (int k = 0; k < values[SET_SIZE-1]; k++) begin
      if (values[k] == value) begin
        return k;
      end
    end
    return 0;
  endfunction

  // Canonic signed digit number k of a value, counted from the most significant one, as
  // {present, negative, shift}.
  function automatic logic [7:0] csd_digit(input int value, input int k);
    int rest;
    int bit_position;
    int found;
    logic [7:0] digits [MAX_DIGITS];
    found = 0;
    rest = value;
    bit_position = 0;
    for (int j = 0; j < MAX_DIGITS; j++) begin
      digits[j] = '0;
    end
    while (rest != 0) begin
      if (rest % 2 != 0) begin
        int digit;
        digit = 2 - (rest % 4);
        rest = rest - digit;
        digits[found] = {1'b1, digit < 0, 6'(bit_position)};
        found++;
      end
      rest = rest / 2;
      bit_position++;
    end
    return k < found ? digits[found-1-k] : 8'd0;
  endfunction

  function automatic int csd_count(input int value);
    int count;
    count = 0;
    for (int k = 0; k < MAX_DIGITS; k++) begin
      count += int'(csd_digit(value, k)[7]);
    end
    return count;
  endfunction

  function automatic int slots(input value_set_t values);
    int most;
    most = 1;
    for (int k = 0; k < values[SET_SIZE-1]; k++) begin
      most = csd_count(values[k]) > most ? csd_count(values[k]) : most;
    end
    return most;
  endfunction

  localparam value_set_t FIRST_VALUES = value_set(1'b0);
  localparam value_set_t SECOND_VALUES = value_set(1'b1);
  localparam int FIRST_COUNT = FIRST_VALUES[SET_SIZE-1];
  localparam int SECOND_COUNT = SECOND_VALUES[SET_SIZE-1] > 0 ? SECOND_VALUES[SET_SIZE-1] : 1;
  localparam int FIRST_SLOTS = slots(FIRST_VALUES);
  localparam int SECOND_SLOTS = slots(SECOND_VALUES);

  typedef logic [8*MAX_DIGITS-1:0] digit_table_t [SET_SIZE];

  function automatic digit_table_t digit_table(input value_set_t values);
    digit_table_t digits;
    for (int k = 0; k < SET_SIZE; k++) begin
      logic [8*MAX_DIGITS-1:0] packed_digits;
      packed_digits = '0;
      for (int j = MAX_DIGITS - 1; j >= 0; j--) begin
        packed_digits = (packed_digits << 8) | (8*MAX_DIGITS)'(csd_digit(values[k], j));
      end
      digits[k] = packed_digits;
    end
    return digits;
  endfunction

  localparam digit_table_t FIRST_DIGITS = digit_table(FIRST_VALUES);
  localparam digit_table_t SECOND_DIGITS = digit_table(SECOND_VALUES);

  // PLANS
  localparam logic [1:0] SOURCE_RE = 2'd0;
  localparam logic [1:0] SOURCE_IM = 2'd1;
  localparam logic [1:0] SOURCE_SUM = 2'd2;
  localparam logic [1:0] SOURCE_DIFFERENCE = 2'd3;
  localparam logic [1:0] SECOND_ZERO = 2'd0;
  localparam logic [1:0] SECOND_RE = 2'd1;
  localparam logic [1:0] SECOND_IM = 2'd2;

  typedef struct packed {
    logic [1:0] first_source;
    logic       first_negate;
    logic [3:0] first_select;
    logic [1:0] second_source;
    logic       second_negate;
    logic [3:0] second_select;
  } plan_t;

  typedef logic [$bits(plan_t)-1:0] plan_table_t [ENTRIES];
  typedef logic [SUM_WIDTH-1:0] row_t;
  typedef row_t row_table_t [ENTRIES];

  function automatic plan_table_t plan_table(input bit to_im);
    plan_table_t plans;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      plan_t plan;
      int from_re;
      int from_im;
      from_re = coefficient(to_im, 1'b0, entry);
      from_im = coefficient(to_im, 1'b1, entry);
      plan = '0;
      plan.first_select = 4'(position(FIRST_VALUES, larger(to_im, entry)));
      plan.second_select = 4'(position(SECOND_VALUES, smaller(to_im, entry)));
      if (magnitude(from_re) == magnitude(from_im)) begin
        plan.first_source = (from_re < 0) == (from_im < 0) ? SOURCE_SUM : SOURCE_DIFFERENCE;
        plan.first_negate = from_re < 0;
      end else if (magnitude(from_re) > magnitude(from_im)) begin
        plan.first_source = SOURCE_RE;
        plan.first_negate = from_re < 0;
        plan.second_source = from_im == 0 ? SECOND_ZERO : SECOND_IM;
        plan.second_negate = from_im < 0;
      end else begin
        plan.first_source = SOURCE_IM;
        plan.first_negate = from_im < 0;
        plan.second_source = from_re == 0 ? SECOND_ZERO : SECOND_RE;
        plan.second_negate = from_re < 0;
      end
      plans[entry] = plan;
    end
    return plans;
  endfunction

  // Operands enter the rows offset by half their range (MSB inverted), so every row is unsigned
  // and no wider than its operand, and a negative digit row is the inverted operand. The constant
  // row takes back the offsets and the inversions, K times the +1 of a one's complement operand,
  // and the rounding constant.
  function automatic row_t correction(input int value, input int width);
    row_t total;
    total = '0;
    for (int k = 0; k < MAX_DIGITS; k++) begin
      logic [7:0] digit;
      digit = csd_digit(value, k);
      if (digit[7]) begin
        if (digit[6]) begin
          total = total + ((row_t'(1) - (row_t'(1) << (width - 1))) << int'(digit[5:0]));
        end else begin
          total = total - (row_t'(1) << (width - 1 + int'(digit[5:0])));
        end
      end
    end
    return total;
  endfunction

  function automatic row_table_t constant_table(input bit to_im);
    row_table_t rows;
    plan_table_t plans;
    plans = plan_table(to_im);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      plan_t plan;
      int first;
      int second;
      plan = plans[entry];
      first = FIRST_VALUES[int'(plan.first_select)];
      second = SECOND_VALUES[int'(plan.second_select)];
      rows[entry] = (row_t'(1) << (SHIFT - 1)) + correction(first, FIRST_WIDTH) + correction(second, WIDTH);
      if (plan.first_negate) begin
        rows[entry] = rows[entry] + row_t'(first);
      end
      if (plan.second_negate) begin
        rows[entry] = rows[entry] + row_t'(second);
      end
    end
    return rows;
  endfunction

  localparam plan_table_t PLANS_RE = plan_table(1'b0);
  localparam plan_table_t PLANS_IM = plan_table(1'b1);
  localparam row_table_t CONSTANTS_RE = constant_table(1'b0);
  localparam row_table_t CONSTANTS_IM = constant_table(1'b1);

  // OPERANDS
  logic signed [FIRST_WIDTH-1:0] input_sum;
  logic signed [FIRST_WIDTH-1:0] input_difference;
  logic [$clog2(ENTRIES)-1:0]    entry;
  logic signed [OUT_WIDTH-1:0]   rail_out [2];

  assign input_sum = FIRST_WIDTH'(in_re) + FIRST_WIDTH'(in_im);
  assign input_difference = FIRST_WIDTH'(in_re) - FIRST_WIDTH'(in_im);

  always_ff @(posedge clk) begin
    entry <= index;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    plan_t                   plan_in;
    plan_t                   plan;
    logic [FIRST_WIDTH-1:0]  first_in;
    logic [WIDTH-1:0]        second_in;
    logic [FIRST_WIDTH-1:0]  first;
    logic [WIDTH-1:0]        second;

    assign plan_in = plan_t'(rail == 0 ? PLANS_RE[index] : PLANS_IM[index]);
    assign plan = plan_t'(rail == 0 ? PLANS_RE[entry] : PLANS_IM[entry]);

    always_comb begin
      case (plan_in.first_source)
        SOURCE_RE:  first_in = FIRST_WIDTH'(in_re);
        SOURCE_IM:  first_in = FIRST_WIDTH'(in_im);
        SOURCE_SUM: first_in = input_sum;
        default:    first_in = input_difference;
      endcase
      case (plan_in.second_source)
        SECOND_RE: second_in = in_re;
        SECOND_IM: second_in = in_im;
        default:   second_in = '0;
      endcase
    end

    always_ff @(posedge clk) begin
      first <= first_in ^ {FIRST_WIDTH{plan_in.first_negate}};
      second <= second_in ^ {WIDTH{plan_in.second_negate}};
    end

    // SHIFT-ADD ROWS
    logic [FIRST_WIDTH-1:0] first_offset;
    logic [FIRST_WIDTH-1:0] first_inverted;
    logic [WIDTH-1:0]       second_offset;
    logic [WIDTH-1:0]       second_inverted;
    logic [SUM_WIDTH-1:0]   rows [FIRST_SLOTS+SECOND_SLOTS+1];

    assign first_offset = {~first[FIRST_WIDTH-1], first[FIRST_WIDTH-2:0]};
    assign first_inverted = ~first_offset;
    assign second_offset = {~second[WIDTH-1], second[WIDTH-2:0]};
    assign second_inverted = ~second_offset;

    for (genvar slot = 0; slot < FIRST_SLOTS; slot++) begin : g_first_slot
      always_comb begin
        rows[slot] = '0;
        for (int k = 0; k < FIRST_COUNT; k++) begin
          logic [7:0] digit;
          digit = FIRST_DIGITS[k][8*slot +: 8];
          if (digit[7] && int'(plan.first_select) == k) begin
            rows[slot] = (digit[6] ? row_t'(first_inverted) : row_t'(first_offset)) << int'(digit[5:0]);
          end
        end
      end
    end

    for (genvar slot = 0; slot < SECOND_SLOTS; slot++) begin : g_second_slot
      always_comb begin
        rows[FIRST_SLOTS+slot] = '0;
        for (int k = 0; k < SECOND_COUNT; k++) begin
          logic [7:0] digit;
          digit = SECOND_DIGITS[k][8*slot +: 8];
          if (digit[7] && int'(plan.second_select) == k) begin
            rows[FIRST_SLOTS+slot] = (digit[6] ? row_t'(second_inverted) : row_t'(second_offset)) << int'(digit[5:0]);
          end
        end
      end
    end

    assign rows[FIRST_SLOTS+SECOND_SLOTS] = rail == 0 ? CONSTANTS_RE[entry] : CONSTANTS_IM[entry];

    // COMPRESS
    logic [SUM_WIDTH-1:0] tree_sum;
    logic [SUM_WIDTH-1:0] tree_carry;
    logic [SUM_WIDTH-1:0] partial_sum;
    logic [SUM_WIDTH-1:0] partial_carry;
    logic [SUM_WIDTH-1:0] total;

    bmod_chan_compress #(
      .ROWS  (FIRST_SLOTS + SECOND_SLOTS + 1),
      .WIDTH (SUM_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clk) begin
      partial_sum <= tree_sum;
      partial_carry <= tree_carry;
    end

    // ROUND
    assign total = partial_sum + partial_carry;

    always_ff @(posedge clk) begin
      rail_out[rail] <= total[SHIFT+OUT_WIDTH-1:SHIFT];
    end
  end

  assign out_re = rail_out[0];
  assign out_im = rail_out[1];

endmodule
