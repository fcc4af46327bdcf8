// Frame plan: two ping-pong banks of 256 entries, the active-bank select and the bank swap.
module bmod_plan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  slot_counts,          // SLOTS: bank 1 in bits 7:4, bank 0 in bits 3:0
  input  logic        swap_request,
  input  logic        sequencer_stopped,
  input  logic        slot_zero_start,
  output logic        active_bank,
  output logic        swap_pending,
  output logic [3:0]  last_slot,
  input  logic        fetch_valid,          // broadcaster read of the active bank
  input  logic [7:0]  fetch_entry,
  output logic [63:0] fetch_data,
  input  logic        host_valid,           // held until host_done
  input  logic        host_write,
  input  logic        host_bank,
  input  logic [7:0]  host_entry,
  input  logic        host_word,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  // BANK SWAP
  logic swap_now;

  assign swap_now = swap_pending & (sequencer_stopped | slot_zero_start);
  assign last_slot = active_bank ? slot_counts[7:4] : slot_counts[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      active_bank <= active_bank ^ swap_now;
      swap_pending <= ~swap_now & (swap_pending | swap_request);
    end
  end

  // ARBITRATION
  // The broadcaster has the port of the active bank whenever it reads, and a host access to
  // that bank waits for a free cycle.
  logic [1:0] read_stage;
  logic       host_grant;
  logic [1:0] fetch_hit;
  logic [1:0] host_hit;

  assign host_grant = host_valid & ~(fetch_valid & (host_bank == active_bank)) & (read_stage == 2'd0);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fetch_hit[b] = fetch_valid & (active_bank == 1'(b));
      host_hit[b] = host_grant & (host_bank == 1'(b));
    end
  end

  // BANKS
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bmod_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (fetch_hit[b] | host_hit[b]),
      .we    (host_hit[b] & host_write),
      .addr  (fetch_hit[b] ? fetch_entry : host_entry),
      .wdata (host_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // READ RETURN
  logic [1:0] fetch_bank;
  logic [1:0] host_read_bank;
  logic [1:0] host_read_word;
  logic [63:0] host_word_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 2'd0;
    end else begin
      read_stage <= {read_stage[0], host_grant & ~host_write};
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= {fetch_bank[0], active_bank};
    host_read_bank <= {host_read_bank[0], host_bank};
    host_read_word <= {host_read_word[0], host_word};
  end

  assign fetch_data = bank_rdata[fetch_bank[1]];
  assign host_word_pair = bank_rdata[host_read_bank[1]];
  assign host_rdata = host_read_word[1] ? host_word_pair[63:32] : host_word_pair[31:0];
  assign host_done = (host_grant & host_write) | read_stage[1];

endmodule
