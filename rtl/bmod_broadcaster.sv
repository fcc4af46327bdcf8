// Context broadcaster: fetches one slot of the active plan bank into the partitions' shadow contexts.
module bmod_broadcaster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,             // sequencer armed or running, no flush
  input  logic        fetch_first,
  input  logic        fetch_next,
  input  logic [3:0]  last_slot,          // active bank's slot count minus one
  output logic        slot_zero_start,    // the fetch of slot 0 starts in this cycle
  output logic        read_valid,
  output logic [7:0]  read_entry,
  input  logic [63:0] read_data,          // entry read two cycles earlier
  output logic [3:0]  ctx_valid,          // one per partition
  output logic [1:0]  ctx_carrier,
  output logic [61:0] ctx_data,
  output logic        shadows_complete,
  output logic        shadow_slot_zero
);

  // SLOT SELECT
  logic       fetch_start;
  logic [3:0] slot;
  logic [3:0] slot_next;

  assign fetch_start = enable & (fetch_first | fetch_next);
  assign slot_next = (fetch_first || slot >= last_slot) ? 4'd0 : slot + 4'd1;
  assign slot_zero_start = fetch_start & (slot_next == 4'd0);
  assign shadow_slot_zero = slot == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (fetch_start) begin
      slot <= slot_next;
    end
  end

  // READ SEQUENCE
  logic [3:0] carrier;

  assign read_entry = {slot, carrier};

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      read_valid <= 1'b0;
    end else if (fetch_start) begin
      read_valid <= 1'b1;
    end else if (read_valid && carrier == 4'd15) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      carrier <= 4'd0;
    end else if (read_valid) begin
      carrier <= carrier + 4'd1;
    end
  end

  // READ RETURN
  logic [1:0] return_valid;
  logic [3:0] return_carrier [2];
  logic       last_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      return_valid <= 2'd0;
      ctx_valid <= 4'd0;
      last_sent <= 1'b0;
    end else begin
      return_valid <= {return_valid[0], read_valid};
      for (int p = 0; p < 4; p++) begin
        ctx_valid[p] <= return_valid[1] & (return_carrier[1][3:2] == 2'(p));
      end
      last_sent <= return_valid[1] & (return_carrier[1] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    return_carrier[0] <= carrier;
    return_carrier[1] <= return_carrier[0];
    ctx_carrier <= return_carrier[1][1:0];
    ctx_data <= read_data[61:0];
  end

  // SHADOWS COMPLETE
  // Set one cycle after the last context write leaves, which keeps a spare cycle between the
  // last shadow write in a partition and its load at E5.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable || fetch_start) begin
      shadows_complete <= 1'b0;
    end else if (last_sent) begin
      shadows_complete <= 1'b1;
    end
  end

endmodule
