// Symbol stream router from the AXI4-Stream pins to the partitions' queue write bus.
module bmod_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_enable,         // RUN set and no flush
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [15:0] queue_almost_full,     // bit 4p + j: partition p, local carrier j
  output logic [3:0]  sym_valid,             // one per partition
  output logic [1:0]  sym_carrier,
  output logic [63:0] sym_data
);

  // PIN REGISTERS
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_dest;
  logic [15:0] almost_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_dest <= s_axis_tdest;
    almost_full <= queue_almost_full;
  end

  // SKID BUFFER
  // Entry 0 is the head and occupied is a thermometer code. The head goes onto the queue write
  // bus in the cycle after it arrives, since each queue keeps 16 words of headroom above its
  // almost-full level for the beats that are still in flight when tready falls.
  logic [63:0] entry_data [3];
  logic [3:0]  entry_dest [3];
  logic [2:0]  occupied;
  logic [2:0]  occupied_next;
  logic [2:0]  write_entry;
  logic        pop;

  assign pop = occupied[0];

  always_comb begin
    if (pop) begin
      write_entry = {3{beat_valid}} & occupied & ~{1'b0, occupied[2:1]};
    end else begin
      write_entry = {3{beat_valid}} & ~occupied & {occupied[1:0], 1'b1};
    end

    case ({beat_valid, pop})
      2'b01:   occupied_next = {1'b0, occupied[2:1]};
      2'b10:   occupied_next = {occupied[1:0], 1'b1};
      default: occupied_next = occupied;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !stream_enable) begin
      occupied <= 3'b000;
    end else begin
      occupied <= occupied_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_entry[0]) begin
      entry_data[0] <= beat_data;
      entry_dest[0] <= beat_dest;
    end else if (pop) begin
      entry_data[0] <= entry_data[1];
      entry_dest[0] <= entry_dest[1];
    end

    if (write_entry[1]) begin
      entry_data[1] <= beat_data;
      entry_dest[1] <= beat_dest;
    end else if (pop) begin
      entry_data[1] <= entry_data[2];
      entry_dest[1] <= entry_dest[2];
    end

    if (write_entry[2]) begin
      entry_data[2] <= beat_data;
      entry_dest[2] <= beat_dest;
    end
  end

  // READY
  // tready is low while any queue is almost full, so that no accepted beat waits behind another
  // carrier's queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= stream_enable & ~occupied_next[1] & ~(|almost_full);
    end
  end

  // QUEUE WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n || !stream_enable) begin
      sym_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        sym_valid[p] <= pop & (entry_dest[0][3:2] == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    sym_carrier <= entry_dest[0][1:0];
    sym_data <= entry_data[0];
  end

endmodule
