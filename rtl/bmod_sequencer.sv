// Frame sequencer: strobe capture, symbol grid, changeover decision and flush.
module bmod_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_strobe,
  input  logic       frame_start,
  input  logic       run,                   // CTRL.RUN
  input  logic       shadows_complete,
  input  logic       shadow_slot_zero,      // the shadows hold slot 0
  input  logic       strobe_error_clear,
  output logic [4:0] grid,                  // g
  output logic       seq_sync,
  output logic       ctx_load,
  output logic       ctx_run,
  output logic       stream_enable,
  output logic       fetch_first,
  output logic       fetch_next,
  output logic       armed,
  output logic       running,
  output logic       strobe_error
);

  localparam logic [4:0] GRID_AT_DECISION = 5'd28;   // one cycle after an on-grid strobe at the pin
  localparam logic [4:0] GRID_AFTER_TAKE = 5'd29;
  localparam logic [4:0] GRID_SYNC = 5'd31;          // seq_sync register set, so ph = g in every partition
  localparam logic [2:0] FLUSH_CYCLES = 3'd4;

  // STROBE PIN REGISTERS
  logic strobe;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= frame_strobe;
    end
  end

  always_ff @(posedge clk) begin
    start <= frame_start;
  end

  // DECISION
  logic [2:0] flush_count;
  logic       flushing;
  logic       flush_end;
  logic       arming;
  logic       take_armed;
  logic       take_running;
  logic       take;
  logic       reject;
  logic       flush_start;
  logic       enable_next;

  assign flushing = flush_count != 3'd0;
  assign flush_end = flush_count == 3'd1;
  assign arming = run & ~armed & ~running;
  assign take_armed = run & armed & strobe & start & shadows_complete;
  assign take_running = run & running & strobe & (grid == GRID_AT_DECISION) & shadows_complete
                        & (start == shadow_slot_zero);
  assign take = take_armed | take_running;
  assign reject = run & (armed | running) & strobe & ~take;
  assign flush_start = reject & running;
  assign enable_next = run & ~flush_start & (~flushing | flush_end);

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      armed <= 1'b0;
      running <= 1'b0;
      flush_count <= 3'd0;
    end else begin
      if (arming) begin
        armed <= 1'b1;
      end

      if (take_armed) begin
        armed <= 1'b0;
        running <= 1'b1;
      end

      if (flush_start) begin
        armed <= 1'b1;
        running <= 1'b0;
        flush_count <= FLUSH_CYCLES;
      end else if (flushing) begin
        flush_count <= flush_count - 3'd1;
      end
    end
  end

  // GRID
  logic [4:0] grid_next;

  assign grid_next = take_armed ? GRID_AFTER_TAKE : grid + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid <= 5'd0;
    end else begin
      grid <= grid_next;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_sync <= 1'b0;
      ctx_load <= 1'b0;
      ctx_run <= 1'b0;
      stream_enable <= 1'b0;
      fetch_first <= 1'b0;
      fetch_next <= 1'b0;
    end else begin
      seq_sync <= grid_next == GRID_SYNC;
      ctx_load <= take;
      ctx_run <= enable_next;
      stream_enable <= enable_next;
      fetch_first <= run & (arming | flush_end);
      fetch_next <= take;
    end
  end

  // STROBE ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_error <= 1'b0;
    end else if (reject) begin
      strobe_error <= 1'b1;
    end else if (strobe_error_clear) begin
      strobe_error <= 1'b0;
    end
  end

endmodule
