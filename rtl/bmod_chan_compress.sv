// Carry-save adder tree that reduces a set of rows to a sum row and a carry row.
module bmod_chan_compress #(
  parameter int ROWS = 8,
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows are taken modulo 2^WIDTH, so a carry out of the top bit is dropped.

  function automatic int reduced(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = reduced(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int ADDERS = INPUTS / 3;
    localparam int OUTPUTS = reduced(INPUTS);

    logic [WIDTH-1:0] inputs [INPUTS];
    logic [WIDTH-1:0] outputs [OUTPUTS];

    if (level == 0) begin : g_first
      assign inputs = rows;
    end else begin : g_next
      assign inputs = g_level[level-1].outputs;
    end

    // FULL ADDERS
    for (genvar k = 0; k < ADDERS; k++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = inputs[3*k];
      assign b = inputs[3*k+1];
      assign c = inputs[3*k+2];
      assign outputs[2*k] = a ^ b ^ c;
      assign outputs[2*k+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // LEFTOVER ROWS
    for (genvar k = 3 * ADDERS; k < INPUTS; k++) begin : g_pass
      assign outputs[k-ADDERS] = inputs[k];
    end
  end

  if (LEVELS == 0) begin : g_none
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_result
    assign sum = g_level[LEVELS-1].outputs[0];
    assign carry = g_level[LEVELS-1].outputs[1];
  end

endmodule
