// Shadow, pending and active contexts of the four carriers and the changeover guard.
module bmod_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        shadow_write,
  input  logic [1:0]  shadow_carrier,
  input  logic [61:0] shadow_data,      // plan entry bits 61:0
  input  logic        load,
  input  logic        period_end,
  input  logic        prep,
  input  logic [1:0]  next_carrier,
  input  logic        next_frame,
  output logic        symbol_due,
  output logic        phase_load,
  output logic [1:0]  modulation,
  output logic [31:0] frequency,
  output logic [15:0] phase,
  output logic [11:0] gain
);

  localparam int SPAN = bmod_pkg::SPAN;
  localparam int GUARD_WIDTH = $clog2(SPAN + 1);

  // CHANGEOVER AND STOP
  // The changeover flag is the registered enable of the pending-context clock gates (E4).
  logic changeover;
  logic run_last;
  logic stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changeover <= 1'b0;
      run_last <= 1'b0;
    end else begin
      changeover <= load & run;
      run_last <= run;
    end
  end

  assign stop = run_last & ~run;

  // GUARD
  logic                   guard_on;
  logic [GUARD_WIDTH-1:0] guard_count;
  logic                   guard_on_next;
  logic [GUARD_WIDTH-1:0] guard_count_next;

  always_comb begin
    guard_on_next = guard_on;
    guard_count_next = guard_count;
    if (!run) begin
      guard_on_next = 1'b0;
      guard_count_next = '0;
    end else if (changeover) begin
      guard_on_next = 1'b1;
      guard_count_next = '0;
    end else if (period_end && guard_on) begin
      if (guard_count == GUARD_WIDTH'(SPAN)) begin
        guard_on_next = 1'b0;
      end else begin
        guard_count_next = guard_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_on <= 1'b0;
      guard_count <= '0;
    end else begin
      guard_on <= guard_on_next;
      guard_count <= guard_count_next;
    end
  end

  // CONTEXT REGISTERS
  logic [3:0][61:0] pending;
  logic [3:0][45:0] active;

  for (genvar j = 0; j < 4; j++) begin : g_carrier
    logic        shadow_clk;
    logic        pending_clk;
    logic        active_clk;
    logic        active_switch;
    logic [61:0] shadow_entry;
    logic [61:0] pending_entry;
    logic [45:0] active_entry;    // modulation, gain, frequency

    bmod_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((shadow_write && shadow_carrier == 2'(j)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_entry <= '0;
      end else begin
        shadow_entry <= shadow_data;
      end
    end

    bmod_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (changeover || stop || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!rst_n || !run) begin
        pending_entry <= '0;
      end else begin
        pending_entry <= shadow_entry;
      end
    end

    assign pending[j] = pending_entry;

    assign active_switch = prep && phase_load && (next_carrier == 2'(j));

    bmod_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_switch || stop || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n || !run) begin
        active_entry <= '0;
      end else begin
        active_entry <= {pending_entry[61:48], pending_entry[31:0]};
      end
    end

    assign active[j] = active_entry;
  end

  // ROUND FIELDS
  // Read for the next round in its preparation cycle. Guard periods 0 to SPAN - 1 send zero
  // symbols, and the first round of period SPAN takes the pending context.
  logic        guard_round;
  logic        switch_round;
  logic [61:0] pending_selected;
  logic [45:0] active_selected;

  assign guard_round = guard_on_next && (guard_count_next != GUARD_WIDTH'(SPAN));
  assign switch_round = guard_on_next && (guard_count_next == GUARD_WIDTH'(SPAN)) && !next_frame;
  assign pending_selected = pending[next_carrier];
  assign active_selected = active[next_carrier];

  always_comb begin
    phase_load = 1'b0;
    modulation = 2'd0;
    frequency = 32'd0;
    gain = 12'd0;
    if (run && switch_round) begin
      phase_load = 1'b1;
      modulation = pending_selected[61:60];
      gain = pending_selected[59:48];
      frequency = pending_selected[31:0];
    end else if (run) begin
      modulation = active_selected[45:44];
      gain = active_selected[43:32];
      frequency = active_selected[31:0];
    end
  end

  assign phase = pending_selected[47:32];
  assign symbol_due = !guard_round && !next_frame && (modulation != 2'd0);

endmodule
