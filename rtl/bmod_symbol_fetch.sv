// Unpack and prefetch registers, underflow flags, debts and discards of the four carriers.
module bmod_symbol_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word,
  output logic [3:0]       prefetch_free,
  input  logic             prep,
  input  logic [1:0]       next_carrier,
  input  logic             symbol_due,
  output logic             symbol_send,
  output logic [3:0]       symbol,
  input  logic [3:0]       flag_clear,
  output logic [3:0]       underflow
);

  localparam int DEBT_WIDTH = 16;

  logic [3:0]                 unpack_valid;
  logic [3:0][3:0]            head_symbol;
  logic [3:0][DEBT_WIDTH-1:0] debt;

  // ROUND DECISION
  logic                  head_present;
  logic [DEBT_WIDTH-1:0] debt_selected;
  logic                  debt_zero;
  logic                  pop;
  logic                  grow;
  logic                  shrink;
  logic                  missed;

  assign head_present = unpack_valid[next_carrier];
  assign symbol = head_symbol[next_carrier];
  assign debt_selected = debt[next_carrier];
  assign debt_zero = (debt_selected == '0);

  // A due symbol goes out only with no debt. Otherwise the round misses it, and a present head
  // is discarded in its place, so the debt grows only when the head is absent.
  assign symbol_send = symbol_due && debt_zero && head_present;
  assign missed = symbol_due && !symbol_send;
  assign pop = head_present && (symbol_due || !debt_zero);
  assign grow = symbol_due && !head_present;
  assign shrink = !symbol_due && head_present && !debt_zero;

  // ROUND UPDATE
  // Applied in the round's first cycle. The next round of the same carrier is 16 cycles later.
  logic       update_pop;
  logic       update_grow;
  logic       update_shrink;
  logic       update_missed;
  logic [1:0] update_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pop <= 1'b0;
      update_grow <= 1'b0;
      update_shrink <= 1'b0;
      update_missed <= 1'b0;
    end else begin
      update_pop <= prep & pop;
      update_grow <= prep & grow;
      update_shrink <= prep & shrink;
      update_missed <= prep & missed;
    end
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      update_carrier <= next_carrier;
    end
  end

  // DEBT
  // The debt saturates at its maximum.
  logic [DEBT_WIDTH-1:0] debt_old;
  logic [DEBT_WIDTH-1:0] debt_new;

  assign debt_old = debt[update_carrier];

  always_comb begin
    if (update_grow) begin
      debt_new = (debt_old == '1) ? debt_old : debt_old + 1'b1;
    end else begin
      debt_new = debt_old - 1'b1;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_carrier
    logic                  selected;
    logic                  reload;
    logic [DEBT_WIDTH-1:0] debt_entry;
    logic                  flag;
    logic [63:0]           prefetch_word;
    logic                  prefetch_valid;
    logic [63:0]           unpack_word;
    logic [3:0]            unpack_index;
    logic                  unpack_entry_valid;

    assign selected = (update_carrier == 2'(j));
    assign reload = !unpack_entry_valid && prefetch_valid;

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        debt_entry <= '0;
      end else if ((update_grow || update_shrink) && selected) begin
        debt_entry <= debt_new;
      end
    end

    assign debt[j] = debt_entry;

    // UNDERFLOW FLAG
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else begin
        flag <= (flag && !flag_clear[j]) || (update_missed && selected);
      end
    end

    assign underflow[j] = flag;

    // PREFETCH
    always_ff @(posedge clk) begin
      if (word_valid[j]) begin
        prefetch_word <= word[j];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        prefetch_valid <= 1'b0;
      end else if (word_valid[j]) begin
        prefetch_valid <= 1'b1;
      end else if (reload) begin
        prefetch_valid <= 1'b0;
      end
    end

    assign prefetch_free[j] = !prefetch_valid;

    // UNPACK
    always_ff @(posedge clk) begin
      if (reload) begin
        unpack_word <= prefetch_word;
      end
    end

    always_ff @(posedge clk) begin
      if (reload) begin
        unpack_index <= 4'd0;
      end else if (update_pop && selected) begin
        unpack_index <= unpack_index + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        unpack_entry_valid <= 1'b0;
      end else if (reload) begin
        unpack_entry_valid <= 1'b1;
      end else if (update_pop && selected && (unpack_index == 4'd15)) begin
        unpack_entry_valid <= 1'b0;
      end
    end

    assign unpack_valid[j] = unpack_entry_valid;
    assign head_symbol[j] = unpack_word[4*unpack_index +: 4];
  end

endmodule
